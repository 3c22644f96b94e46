module spc_tone (
    input  logic signed [11:0] cosine,
    input  logic signed [11:0] sine,
    input  logic signed [11:0] gain_i,
    input  logic signed [11:0] gain_q,
    output logic        [24:0] sum,
    output logic        [24:0] carry
);

    logic [5:0]     cosine_one;
    logic [5:0]     cosine_two;
    logic [5:0]     cosine_negative;
    logic [5:0]     sine_one;
    logic [5:0]     sine_two;
    logic [5:0]     sine_negative;
    logic [6*25-1:0] in_phase_rows;
    logic [6*25-1:0] quadrature_rows;
    logic           in_phase_last;
    logic           quadrature_last;
    logic [24:0]    last_row;

    // a cos - b sin, with the sine digits negated
    spc_booth_encoder #(.WIDTH(12), .NEGATE(1'b0)) u_cosine_encoder (
        .value    (cosine),
        .one      (cosine_one),
        .two      (cosine_two),
        .negative (cosine_negative)
    );

    spc_booth_encoder #(.WIDTH(12), .NEGATE(1'b1)) u_sine_encoder (
        .value    (sine),
        .one      (sine_one),
        .two      (sine_two),
        .negative (sine_negative)
    );

    spc_booth_rows #(.WIDTH(12), .DIGITS(6), .ROW_WIDTH(25)) u_in_phase_rows (
        .multiplicand  (gain_i),
        .one           (cosine_one),
        .two           (cosine_two),
        .negative      (cosine_negative),
        .rows          (in_phase_rows),
        .last_negative (in_phase_last)
    );

    spc_booth_rows #(.WIDTH(12), .DIGITS(6), .ROW_WIDTH(25)) u_quadrature_rows (
        .multiplicand  (gain_q),
        .one           (sine_one),
        .two           (sine_two),
        .negative      (sine_negative),
        .rows          (quadrature_rows),
        .last_negative (quadrature_last)
    );

    // both last negation bits weigh 2^10, so they are added into one row
    assign last_row = {13'd0, in_phase_last & quadrature_last, in_phase_last ^ quadrature_last, 10'd0};

    spc_compressor #(.ROWS(13), .WIDTH(25)) u_compressor (
        .rows  ({last_row, quadrature_rows, in_phase_rows}),
        .sum   (sum),
        .carry (carry)
    );

endmodule
