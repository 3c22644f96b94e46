module spc_window (
    input  logic        clk,
    input  logic [31:0] residual,
    input  logic        first,
    input  logic [4:0]  position,
    input  logic        parity,
    output logic [31:0] windowed_even,
    output logic [31:0] windowed_odd
);

    logic [4:0] next_position;
    logic       next_parity;

    // The taps of the next pair are looked up a cycle ahead. Only the first pair after a
    // switch cannot be foreseen. Its taps are w[0] = w[1] = 0 for the even bins and
    // w[64] = w[65] = 256 for the odd bins, so its windowed samples are zero and the residual.
    assign next_position = position + 5'd1;
    assign next_parity = parity ^ (position == 5'd31);

    // the even bins take the first half of the window while the half count is even
    for (genvar index = 0; index < 2; index++) begin : g_sample
        logic [14:0] even_code;
        logic [14:0] odd_code;
        logic [14:0] even_ahead;
        logic [14:0] odd_ahead;
        logic [15:0] even_product;
        logic [15:0] odd_product;

        spc_window_tap u_even_tap (
            .index  ({next_parity, next_position, 1'(index)}),
            .digits (even_code)
        );

        spc_window_tap u_odd_tap (
            .index  ({~next_parity, next_position, 1'(index)}),
            .digits (odd_code)
        );

        always_ff @(posedge clk) begin
            even_ahead <= even_code;
            odd_ahead <= odd_code;
        end

        // C1 windowed samples
        spc_window_product u_even_product (
            .sample   (residual[index*16 +: 16]),
            .digits   (even_ahead),
            .windowed (even_product)
        );

        spc_window_product u_odd_product (
            .sample   (residual[index*16 +: 16]),
            .digits   (odd_ahead),
            .windowed (odd_product)
        );

        always_ff @(posedge clk) begin
            windowed_even[index*16 +: 16] <= first ? 16'd0 : even_product;
            windowed_odd[index*16 +: 16] <= first ? residual[index*16 +: 16] : odd_product;
        end
    end

endmodule
