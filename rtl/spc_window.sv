module spc_window (
    input  logic        clk,
    input  logic [31:0] residual,
    input  logic [4:0]  position,
    input  logic        parity,
    output logic [31:0] windowed_even,
    output logic [31:0] windowed_odd
);

    logic [31:0] sample;
    logic [14:0] even_digits [2];
    logic [14:0] odd_digits [2];
    logic [15:0] even_product [2];
    logic [15:0] odd_product [2];

    // C1 residual and tap digits
    always_ff @(posedge clk) begin
        sample <= residual;
    end

    // the even bins take the first half of the window while the half count is even
    for (genvar index = 0; index < 2; index++) begin : g_sample
        logic [8:0]  even_tap;
        logic [8:0]  odd_tap;
        logic [14:0] even_code;
        logic [14:0] odd_code;

        spc_window_table u_even_table (
            .index ({parity, position, 1'(index)}),
            .value (even_tap)
        );

        spc_window_table u_odd_table (
            .index ({~parity, position, 1'(index)}),
            .value (odd_tap)
        );

        spc_booth_encoder #(.WIDTH(10), .NEGATE(1'b0)) u_even_encoder (
            .value    ({1'b0, even_tap}),
            .one      (even_code[4:0]),
            .two      (even_code[9:5]),
            .negative (even_code[14:10])
        );

        spc_booth_encoder #(.WIDTH(10), .NEGATE(1'b0)) u_odd_encoder (
            .value    ({1'b0, odd_tap}),
            .one      (odd_code[4:0]),
            .two      (odd_code[9:5]),
            .negative (odd_code[14:10])
        );

        always_ff @(posedge clk) begin
            even_digits[index] <= even_code;
            odd_digits[index] <= odd_code;
        end

        // C2 windowed samples
        spc_window_product u_even_product (
            .sample   (sample[index*16 +: 16]),
            .digits   (even_digits[index]),
            .windowed (even_product[index])
        );

        spc_window_product u_odd_product (
            .sample   (sample[index*16 +: 16]),
            .digits   (odd_digits[index]),
            .windowed (odd_product[index])
        );

        always_ff @(posedge clk) begin
            windowed_even[index*16 +: 16] <= even_product[index];
            windowed_odd[index*16 +: 16] <= odd_product[index];
        end
    end

endmodule
