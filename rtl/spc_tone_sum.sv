module spc_tone_sum #(
    parameter int SPURS = 3
) (
    input  logic                  clk,
    input  logic [SPURS*25-1:0]   tone_sum,
    input  logic [SPURS*25-1:0]   tone_carry,
    output logic signed [14:0]    quotient,
    output logic                  tie
);

    // The offset undoes the 2^12 that every partial-product row carries (12 rows of a tone,
    // weights 4^0 to 4^5 twice) and adds 1023, so that a remainder of exactly one half
    // leaves all eleven fraction bits set.
    localparam int ROW_OFFSET = 2 * 4096 * 1365;
    localparam logic [25:0] OFFSET = 26'(1023 - SPURS * ROW_OFFSET);

    logic [(2*SPURS+1)*26-1:0] rows;
    logic [25:0]               row_sum;
    logic [25:0]               row_carry;
    logic [14:0]               total;
    logic [10:0]               unused_fraction;

    for (genvar spur = 0; spur < SPURS; spur++) begin : g_spur
        assign rows[(2*spur)*26 +: 26] = {1'b0, tone_sum[spur*25 +: 25]};
        assign rows[(2*spur+1)*26 +: 26] = {1'b0, tone_carry[spur*25 +: 25]};
    end

    assign rows[(2*SPURS)*26 +: 26] = OFFSET;

    // S3 compression and one carry-propagate add
    spc_compressor #(.ROWS(2*SPURS+1), .WIDTH(26)) u_compressor (
        .rows  (rows),
        .sum   (row_sum),
        .carry (row_carry)
    );

    assign {total, unused_fraction} = row_sum + row_carry;

    // the low bits of two rows add to all ones exactly where the rows are complementary
    always_ff @(posedge clk) begin
        quotient <= total;
        tie <= &(row_sum[10:0] ^ row_carry[10:0]);
    end

endmodule
