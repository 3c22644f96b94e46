module spc_tracker_window #(
    parameter int SPURS = 3
) (
    input  logic                clk,
    input  logic                scan_en,
    input  logic                capture,
    input  logic                retire,
    input  logic                bin_load,
    input  logic                store,
    input  logic                accumulate,
    input  logic                first,
    input  logic                full,
    input  logic [SPURS*48-1:0] row_sum,
    input  logic [SPURS*32-1:0] history_read_data,
    input  logic [SPURS*32-1:0] bin_data,
    input  logic [SPURS*28-1:0] addend,
    output logic [SPURS*48-1:0] window_sum,
    output logic [SPURS*32-1:0] history_value
);

    logic sum_clock;
    logic history_clock;
    logic bin_clock;

    logic [SPURS*32-1:0] bin;

    spc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (capture | retire | accumulate),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    spc_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (capture | store),
        .test_enable (scan_en),
        .gated_clk   (history_clock)
    );

    spc_clock_gate u_bin_gate (
        .clk         (clk),
        .enable      (bin_load),
        .test_enable (scan_en),
        .gated_clk   (bin_clock)
    );

    always_ff @(posedge bin_clock) begin
        bin <= bin_data;
    end

    // The history register holds h_old from the read until the bin comes in, then h for the
    // write. S takes the row's sum, then S - h_old, then S - h_old + h a cycle after h, all
    // modulo 2^24.
    for (genvar spur = 0; spur < SPURS; spur++) begin : g_lane
        logic signed [16:0] stored_i;
        logic signed [16:0] stored_q;
        logic signed [15:0] value_i;
        logic signed [15:0] value_q;
        logic signed [15:0] history_i;
        logic signed [15:0] history_q;
        logic signed [23:0] sum_i;
        logic signed [23:0] sum_q;
        logic signed [23:0] retired_i;
        logic signed [23:0] retired_q;
        logic signed [23:0] added_i;
        logic signed [23:0] added_q;
        logic [12:0]        retired_low_i;
        logic [12:0]        retired_low_q;
        logic [11:0]        retired_high_i;
        logic [11:0]        retired_high_q;
        logic [11:0]        retired_high_carry_i;
        logic [11:0]        retired_high_carry_q;
        logic [12:0]        added_low_i;
        logic [12:0]        added_low_q;
        logic [11:0]        added_high_i;
        logic [11:0]        added_high_q;
        logic [11:0]        added_high_carry_i;
        logic [11:0]        added_high_carry_q;

        assign stored_i = 17'(signed'(bin[spur*32 +: 16])) + 17'(signed'(addend[spur*28 +: 14]));
        assign stored_q = 17'(signed'(bin[spur*32+16 +: 16])) + 17'(signed'(addend[spur*28+14 +: 14]));
        assign value_i = stored_i > 17'sd32767 ? 16'sd32767 : stored_i < -17'sd32768 ? -16'sd32768 : stored_i[15:0];
        assign value_q = stored_q > 17'sd32767 ? 16'sd32767 : stored_q < -17'sd32768 ? -16'sd32768 : stored_q[15:0];
        assign history_i = history_value[spur*32 +: 16];
        assign history_q = history_value[spur*32+16 +: 16];
        assign sum_i = window_sum[spur*48 +: 24];
        assign sum_q = window_sum[spur*48+24 +: 24];

        // Both sums are formed ahead of the select, because the frame controls arrive late
        // from the schedule registers. Each is split at bit 12, and the carry out of the low
        // half selects one of two high halves, since the full 24-bit carry does not fit the
        // cycle after placement. S - h is S + ~h + 1, with ~h sign-extended like h.
        assign retired_low_i = {1'b0, sum_i[11:0]} + {1'b0, ~history_i[11:0]} + 13'd1;
        assign retired_low_q = {1'b0, sum_q[11:0]} + {1'b0, ~history_q[11:0]} + 13'd1;
        assign retired_high_i = sum_i[23:12] + 12'(signed'(~history_i[15:12]));
        assign retired_high_q = sum_q[23:12] + 12'(signed'(~history_q[15:12]));
        assign retired_high_carry_i = sum_i[23:12] + 12'(signed'(~history_i[15:12])) + 12'd1;
        assign retired_high_carry_q = sum_q[23:12] + 12'(signed'(~history_q[15:12])) + 12'd1;
        assign retired_i = {retired_low_i[12] ? retired_high_carry_i : retired_high_i, retired_low_i[11:0]};
        assign retired_q = {retired_low_q[12] ? retired_high_carry_q : retired_high_q, retired_low_q[11:0]};

        assign added_low_i = {1'b0, sum_i[11:0]} + {1'b0, history_i[11:0]};
        assign added_low_q = {1'b0, sum_q[11:0]} + {1'b0, history_q[11:0]};
        assign added_high_i = sum_i[23:12] + 12'(signed'(history_i[15:12]));
        assign added_high_q = sum_q[23:12] + 12'(signed'(history_q[15:12]));
        assign added_high_carry_i = sum_i[23:12] + 12'(signed'(history_i[15:12])) + 12'd1;
        assign added_high_carry_q = sum_q[23:12] + 12'(signed'(history_q[15:12])) + 12'd1;
        assign added_i = {added_low_i[12] ? added_high_carry_i : added_high_i, added_low_i[11:0]};
        assign added_q = {added_low_q[12] ? added_high_carry_q : added_high_q, added_low_q[11:0]};

        always_ff @(posedge history_clock) begin
            if (capture) begin
                history_value[spur*32 +: 32] <= full ? history_read_data[spur*32 +: 32] : 32'd0;
            end else begin
                history_value[spur*32 +: 32] <= {value_q, value_i};
            end
        end

        always_ff @(posedge sum_clock) begin
            if (capture) begin
                window_sum[spur*48 +: 48] <= first ? 48'd0 : row_sum[spur*48 +: 48];
            end else if (retire) begin
                window_sum[spur*48 +: 24] <= retired_i;
                window_sum[spur*48+24 +: 24] <= retired_q;
            end else begin
                window_sum[spur*48 +: 24] <= added_i;
                window_sum[spur*48+24 +: 24] <= added_q;
            end
        end
    end

endmodule
