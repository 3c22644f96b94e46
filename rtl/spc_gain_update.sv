module spc_gain_update (
    input  logic signed [27:0] state,
    input  logic signed [38:0] moved,
    input  logic signed [22:0] moved_rounded,
    input  logic               update,
    input  logic               enable,
    output logic signed [27:0] next_state,
    output logic signed [11:0] applied
);

    localparam logic signed [38:0] STATE_LOW = -39'sd134217728;
    localparam logic signed [38:0] STATE_HIGH = 39'sd134152192;

    logic signed [27:0] clamped;
    logic signed [11:0] moved_applied;
    logic signed [12:0] state_rounded;
    logic        [15:0] unused_state_fraction;
    logic signed [11:0] state_applied;

    // g clamped to -2048.0 .. 2047.0
    always_comb begin
        if (moved < STATE_LOW) begin
            clamped = 28'(STATE_LOW);
        end else if (moved > STATE_HIGH) begin
            clamped = 28'(STATE_HIGH);
        end else begin
            clamped = moved[27:0];
        end
    end

    // The clamp bounds are multiples of 2^16, so clamping the rounded value gives
    // sat(round(g, 16), 12) of the clamped state.
    always_comb begin
        if (moved_rounded < -23'sd2048) begin
            moved_applied = -12'sd2048;
        end else if (moved_rounded > 23'sd2047) begin
            moved_applied = 12'sd2047;
        end else begin
            moved_applied = moved_rounded[11:0];
        end
    end

    // a state that software wrote may round to 2048
    assign {state_rounded, unused_state_fraction} = 29'(state) + 29'sd32768;
    assign state_applied = state_rounded > 13'sd2047 ? 12'sd2047 : state_rounded[11:0];

    assign next_state = update ? clamped : state;

    always_comb begin
        if (!enable) begin
            applied = 12'sd0;
        end else if (update) begin
            applied = moved_applied;
        end else begin
            applied = state_applied;
        end
    end

endmodule
