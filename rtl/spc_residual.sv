module spc_residual (
    input  logic [15:0] sample,
    input  logic [14:0] quotient,
    input  logic        tie,
    output logic [15:0] residual,
    output logic        overflow
);

    logic        round_up;
    logic [16:0] difference;

    // x - (q + round_up) as x + ~q + !round_up
    assign round_up = tie & quotient[0];
    assign difference = {sample[15], sample} + ~{{2{quotient[14]}}, quotient} + {16'd0, ~round_up};

    assign overflow = difference[16] ^ difference[15];
    assign residual = overflow ? {difference[16], {15{~difference[16]}}} : difference[15:0];

endmodule
