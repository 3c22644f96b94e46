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

    // (y w) >>> 8 always fits 16 bits because w is at most 256
    assign {unused_sign, product, unused_fraction} = row_sum + row_carry;
    assign windowed = product;

endmodule
