module first_pending_equivalence #(
    parameter int SPURS = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                select_write,
    input  logic [13:0]         select_value,
    input  logic                select_waiting,
    input  logic                select_respond,
    input  logic                select_error_clear,
    input  logic                fetch_context_granted,
    input  logic [SPURS*64-1:0] descriptor_read_data,
    input  logic [SPURS*26-1:0] gain_read_data,
    input  logic                pair_sync,
    input  logic [3:0]          control_shift,
    input  logic                control_track,
    input  logic                bin_valid,
    input  logic                bin_first,
    input  logic [SPURS*32-1:0] bin_data,
    input  logic [SPURS*24-1:0] gain_now,
    input  logic [511:0]        context_read_data,
    input  logic [SPURS*32-1:0] history_read_data
);

    logic                armed_next;
    logic                switch_take;
    logic                switch_pulse;
    logic [SPURS*64-1:0] active_descriptor;
    logic [5:0]          active_range;
    logic                row_hold;
    logic [5:0]          row_hold_row;

    // the plan control and the sample path's take register drive both trackers
    spc_plan_control #(.SPURS(SPURS)) control (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .select_write          (select_write),
        .select_value          (select_value),
        .select_refused        (),
        .select_current        (),
        .select_waiting        (select_waiting),
        .select_respond        (select_respond),
        .select_error_clear    (select_error_clear),
        .fetch_ready           (),
        .status_pending        (),
        .status_select_error   (),
        .status_active         (),
        .active_plan           (),
        .fetch_spur_read       (),
        .fetch_plan            (),
        .fetch_context_read    (),
        .fetch_range           (),
        .fetch_context_granted (fetch_context_granted),
        .descriptor_read_data  (descriptor_read_data),
        .gain_read_data        (gain_read_data),
        .row_hold              (row_hold),
        .row_hold_row          (row_hold_row),
        .switch_take           (switch_take),
        .armed                 (),
        .armed_next            (armed_next),
        .pending_descriptor    (),
        .pending_gain          (),
        .switch_pulse          (switch_pulse),
        .active_descriptor     (active_descriptor),
        .active_range          (active_range)
    );

    always_ff @(posedge clk) begin
        switch_take <= pair_sync & armed_next;
    end

    spc_tracker #(.SPURS(SPURS)) original (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .switch_pulse       (switch_pulse),
        .active_descriptor  (active_descriptor),
        .active_range       (active_range),
        .control_shift      (control_shift),
        .control_track      (control_track),
        .bin_valid          (bin_valid),
        .bin_first          (bin_first),
        .bin_data           (bin_data),
        .gain_now           (gain_now),
        .gain_load          (),
        .gain_value         (),
        .context_read       (),
        .context_read_row   (),
        .context_read_data  (context_read_data),
        .context_write      (),
        .context_write_row  (),
        .context_write_data (),
        .history_read       (),
        .history_write      (),
        .history_address    (),
        .history_write_data (),
        .history_read_data  (history_read_data),
        .row_hold           (row_hold),
        .row_hold_row       (row_hold_row)
    );

    spc_tracker_mutant #(.SPURS(SPURS)) mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .switch_pulse       (switch_pulse),
        .active_descriptor  (active_descriptor),
        .active_range       (active_range),
        .control_shift      (control_shift),
        .control_track      (control_track),
        .bin_valid          (bin_valid),
        .bin_first          (bin_first),
        .bin_data           (bin_data),
        .gain_now           (gain_now),
        .gain_load          (),
        .gain_value         (),
        .context_read       (),
        .context_read_row   (),
        .context_read_data  (context_read_data),
        .context_write      (),
        .context_write_row  (),
        .context_write_data (),
        .history_read       (),
        .history_write      (),
        .history_address    (),
        .history_write_data (),
        .history_read_data  (history_read_data),
        .row_hold           (),
        .row_hold_row       ()
    );

    formal_clock u_clock (
        .clk        (clk),
        .first_step ()
    );

    // Both designs start from the zero state. The two trackers differ only in the load of the plan
    // registers, so plan registers equal in every cycle make the two designs equal.
    always_comb begin
        assert (original.running == mutant.running);
        assert (original.schedule_count == mutant.schedule_count);
        assert (original.first_pending == mutant.first_pending);
        assert (original.frame_active == mutant.frame_active);
        assert (original.age == mutant.age);
        assert (original.frame_row == mutant.frame_row);
        assert (original.row_hold_q == mutant.row_hold_q);
        assert (original.u_plan.decoded_enable == mutant.u_plan.decoded_enable);
        assert (original.u_plan.decoded_upper == mutant.u_plan.decoded_upper);
        assert (original.u_plan.decoded_partner == mutant.u_plan.decoded_partner);
        assert (original.u_plan.decoded_pair == mutant.u_plan.decoded_pair);
        assert (original.u_plan.u_decode_gate.u_cell.enable_latched == mutant.u_plan.u_decode_gate.u_cell.enable_latched);
        assert (original.u_plan.enable == mutant.u_plan.enable);
        assert (original.u_plan.upper == mutant.u_plan.upper);
        assert (original.u_plan.partner == mutant.u_plan.partner);
        assert (original.u_plan.pair_select == mutant.u_plan.pair_select);
        assert (original.u_plan.rho == mutant.u_plan.rho);
        assert (original.u_plan.step_difference == mutant.u_plan.step_difference);
        assert (original.u_plan.start_difference == mutant.u_plan.start_difference);
    end

    // induction aid: after the first frame of a switch, the plan registers hold what a load would take now
    always_comb begin
        if (original.running && !original.first_pending && !switch_pulse) begin
            assert (original.u_plan.enable == original.u_plan.decoded_enable);
            assert (original.u_plan.upper == original.u_plan.decoded_upper);
            assert (original.u_plan.partner == original.u_plan.decoded_partner);
            assert (original.u_plan.pair_select == original.u_plan.decoded_pair);
            assert (original.u_plan.rho == original.u_plan.pair_rho);
            assert (original.u_plan.step_difference == original.u_plan.pair_step_difference);
            assert (original.u_plan.start_difference == original.u_plan.pair_start_difference);
        end
    end

endmodule
