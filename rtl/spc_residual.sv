module spc_residual (
    input  logic [15:0] sample,
    input  logic [16:0] quotient_sum,
    input  logic [16:0] quotient_carry,
    input  logic        fraction_carry,
    input  logic        round_up,
    output logic [15:0] residual,
    output logic        overflow
);

    logic [16:0] partial_sum;
    logic [16:0] partial_carry;
    logic [16:0] difference;

    // x - (q + round_up) with q = quotient_sum + quotient_carry + fraction_carry, as
    // x + ~quotient_sum + ~quotient_carry + !fraction_carry + !round_up modulo 2^17
    spc_carry_save_adder #(.WIDTH(17)) u_adder (
        .first  ({sample[15], sample}),
        .second (~quotient_sum),
        .third  (~quotient_carry),
        .sum    (partial_sum),
        .carry  (partial_carry)
    );

    assign difference = partial_sum + (partial_carry | {16'd0, ~fraction_carry}) + {16'd0, ~round_up};

    assign overflow = difference[16] ^ difference[15];
    assign residual = overflow ? {difference[16], {15{~difference[16]}}} : difference[15:0];

endmodule
