module spc_tone_sum #(
    parameter int SPURS = 3
) (
    input  logic                clk,
    input  logic [SPURS*28-1:0] tone_sum,
    input  logic [SPURS*28-1:0] tone_carry,
    output logic [16:0]         quotient_sum,
    output logic [16:0]         quotient_carry,
    output logic                fraction_carry,
    output logic                round_up
);

    logic [2*SPURS*28-1:0] rows;
    logic [27:0]           row_sum;
    logic [27:0]           row_carry;
    logic [10:0]           unused_fraction;
    logic                  carry;
    logic                  tie;

    for (genvar spur = 0; spur < SPURS; spur++) begin : g_spur
        assign rows[(2*spur)*28 +: 28] = tone_sum[spur*28 +: 28];
        assign rows[(2*spur+1)*28 +: 28] = tone_carry[spur*28 +: 28];
    end

    // S3 compression of the tone rows
    spc_compressor #(.ROWS(2*SPURS), .WIDTH(28)) u_compressor (
        .rows  (rows),
        .sum   (row_sum),
        .carry (row_carry)
    );

    // The quotient stays in two rows for the subtraction. The rows are kept modulo 2^28,
    // so their upper 17 bits give the quotient modulo 2^17, which is all the 17-bit
    // difference needs.
    assign {carry, unused_fraction} = {1'b0, row_sum[10:0]} + {1'b0, row_carry[10:0]};

    // a remainder of one half leaves the fraction all ones, as the rows carry 1023 from spur 0
    assign tie = &(row_sum[10:0] ^ row_carry[10:0]);

    always_ff @(posedge clk) begin
        quotient_sum <= row_sum[27:11];
        quotient_carry <= row_carry[27:11];
        fraction_carry <= carry;
        round_up <= tie & (row_sum[11] ^ row_carry[11] ^ carry);
    end

endmodule
