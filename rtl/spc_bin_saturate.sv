module spc_bin_saturate (
    input  logic [19:0] accumulator,
    output logic [15:0] bin
);

    logic overflow;

    assign overflow = ~(&accumulator[19:15] | ~|accumulator[19:15]);
    assign bin = overflow ? {accumulator[19], {15{~accumulator[19]}}} : accumulator[15:0];

endmodule
