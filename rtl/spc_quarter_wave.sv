module spc_quarter_wave (
    input  logic        [9:0]  index,
    output logic signed [11:0] cosine,
    output logic signed [11:0] sine
);

    logic        [1:0]  quadrant;
    logic        [7:0]  offset;
    logic        [7:0]  cosine_index;
    logic        [7:0]  sine_index;
    logic        [10:0] cosine_magnitude;
    logic        [10:0] sine_magnitude;
    logic               cosine_negative;
    logic               sine_negative;
    logic signed [11:0] cosine_positive;
    logic signed [11:0] sine_positive;

    assign quadrant = index[9:8];
    assign offset = index[7:0];

    // odd quadrants swap the table halves
    assign cosine_index = quadrant[0] ? offset : ~offset;
    assign sine_index = quadrant[0] ? ~offset : offset;
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_negative = quadrant[1];

    spc_quarter_wave_table u_cosine_table (
        .index (cosine_index),
        .value (cosine_magnitude)
    );

    spc_quarter_wave_table u_sine_table (
        .index (sine_index),
        .value (sine_magnitude)
    );

    assign cosine_positive = {1'b0, cosine_magnitude};
    assign sine_positive = {1'b0, sine_magnitude};
    assign cosine = cosine_negative ? -cosine_positive : cosine_positive;
    assign sine = sine_negative ? -sine_positive : sine_positive;

endmodule
