module spc_window_product (
    input  logic [15:0] sample,
    input  logic [14:0] digits,
    output logic [15:0] windowed
);

    // The offset row removes the 2^16 that each of the five rows carries and holds the last
    // negation bit in its free low bits.
    localparam logic [24:0] OFFSET = 25'(-65536 * 341);

    logic [5*25-1:0] rows;
    logic            last_negative;
    logic [24:0]     row_sum;
    logic [24:0]     row_carry;
    logic [12:0]     low_total;
    logic [12:0]     high_total;
    logic [12:0]     high_total_carry;
    logic [15:0]     product;
    logic [7:0]      unused_fraction;
    logic            unused_sign;

    spc_booth_rows #(.WIDTH(16), .DIGITS(5), .ROW_WIDTH(25)) u_rows (
        .multiplicand  (sample),
        .one           (digits[4:0]),
        .two           (digits[9:5]),
        .negative      (digits[14:10]),
        .rows          (rows),
        .last_negative (last_negative)
    );

    spc_compressor #(.ROWS(6), .WIDTH(25)) u_compressor (
        .rows  ({OFFSET | {16'd0, last_negative, 8'd0}, rows}),
        .sum   (row_sum),
        .carry (row_carry)
    );

    // The add is split at bit 12, and the low carry selects one of two high halves, since
    // the full 25-bit carry does not fit the cycle after placement. (y w) >>> 8 always fits
    // 16 bits because w is at most 256.
    assign low_total = {1'b0, row_sum[11:0]} + {1'b0, row_carry[11:0]};
    assign high_total = row_sum[24:12] + row_carry[24:12];
    assign high_total_carry = row_sum[24:12] + row_carry[24:12] + 13'd1;
    assign {unused_sign, product, unused_fraction} = {low_total[12] ? high_total_carry : high_total, low_total[11:0]};
    assign windowed = product;

endmodule
