module gain_capture_equivalence #(
    parameter int SPURS = 3,
    parameter bit FROM_ZEROS = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                select_write,
    input  logic                select_request,
    input  logic                select_slot,
    input  logic [13:0]         select_value,
    input  logic                select_waiting,
    input  logic                select_respond,
    input  logic                select_error_clear,
    input  logic                fetch_context_granted,
    input  logic [SPURS*64-1:0] descriptor_read_data,
    input  logic [SPURS*26-1:0] gain_read_data,
    input  logic                row_hold,
    input  logic [5:0]          row_hold_row,
    input  logic                pair_sync
);

    logic                first_step;
    logic                reset_done = 1'b0;
    logic                judged;
    logic                original_armed_next;
    logic                mutant_armed_next;
    logic                original_take;
    logic                mutant_take;
    logic [SPURS*24-1:0] original_gain;
    logic [SPURS*24-1:0] mutant_gain;

    spc_plan_control #(.SPURS(SPURS)) original (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .select_write          (select_write),
        .select_request        (select_request),
        .select_slot           (select_slot),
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
        .switch_take           (original_take),
        .armed                 (),
        .armed_next            (original_armed_next),
        .pending_descriptor    (),
        .pending_gain          (original_gain),
        .switch_pulse          (),
        .active_descriptor     (),
        .active_range          ()
    );

    spc_plan_control_mutant #(.SPURS(SPURS)) mutant (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .select_write          (select_write),
        .select_request        (select_request),
        .select_slot           (select_slot),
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
        .switch_take           (mutant_take),
        .armed                 (),
        .armed_next            (mutant_armed_next),
        .pending_descriptor    (),
        .pending_gain          (mutant_gain),
        .switch_pulse          (),
        .active_descriptor     (),
        .active_range          ()
    );

    // the sample path's take register of each design
    always_ff @(posedge clk) begin
        original_take <= pair_sync & original_armed_next;
        mutant_take <= pair_sync & mutant_armed_next;
    end

    formal_clock u_clock (
        .clk        (clk),
        .first_step (first_step)
    );

    // Both designs start from the same state. From an arbitrary state they are judged from the
    // first edge in core reset on, as the bench judges, and from the zero state at once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_done <= 1'b1;
        end
    end

    assign judged = reset_done || FROM_ZEROS;

    always_comb begin
        if (first_step) begin
            assume (original_take == mutant_take);
            assume (original.select_plan == mutant.select_plan);
            assume (original.select_range == mutant.select_range);
            assume (original.accept_ready == mutant.accept_ready);
            assume (original.status_select_error == mutant.status_select_error);
            assume (original.fetch_spur_read == mutant.fetch_spur_read);
            assume (original.spur_capture == mutant.spur_capture);
            assume (original.context_wanted == mutant.context_wanted);
            assume (original.fetch_context_read == mutant.fetch_context_read);
            assume (original.context_capture == mutant.context_capture);
            assume (original.gain_capture == mutant.gain_capture);
            assume (original.fetch_ready == mutant.fetch_ready);
            assume (original.pending_descriptor == mutant.pending_descriptor);
            assume (original.gain_state == mutant.gain_state);
            assume (original.pending_gain == mutant.pending_gain);
            assume (original.armed == mutant.armed);
            assume (original.status_pending == mutant.status_pending);
            assume (original.status_active == mutant.status_active);
            assume (original.switch_pulse == mutant.switch_pulse);
            assume (original.active_plan == mutant.active_plan);
            assume (original.active_range == mutant.active_range);
            assume (original.active_descriptor == mutant.active_descriptor);
            assume (original.u_pending_gate.u_cell.enable_latched == mutant.u_pending_gate.u_cell.enable_latched);
            assume (original.u_active_gate.u_cell.enable_latched == mutant.u_active_gate.u_cell.enable_latched);
        end
    end

    // every state but pending_gain stays equal
    always_comb begin
        assert (original_take == mutant_take);
        assert (original.select_plan == mutant.select_plan);
        assert (original.select_range == mutant.select_range);
        assert (original.accept_ready == mutant.accept_ready);
        assert (original.status_select_error == mutant.status_select_error);
        assert (original.fetch_spur_read == mutant.fetch_spur_read);
        assert (original.spur_capture == mutant.spur_capture);
        assert (original.context_wanted == mutant.context_wanted);
        assert (original.fetch_context_read == mutant.fetch_context_read);
        assert (original.context_capture == mutant.context_capture);
        assert (original.gain_capture == mutant.gain_capture);
        assert (original.fetch_ready == mutant.fetch_ready);
        assert (original.pending_descriptor == mutant.pending_descriptor);
        assert (original.gain_state == mutant.gain_state);
        assert (original.armed == mutant.armed);
        assert (original.status_pending == mutant.status_pending);
        assert (original.status_active == mutant.status_active);
        assert (original.switch_pulse == mutant.switch_pulse);
        assert (original.active_plan == mutant.active_plan);
        assert (original.active_range == mutant.active_range);
        assert (original.active_descriptor == mutant.active_descriptor);
        assert (original.u_pending_gate.u_cell.enable_latched == mutant.u_pending_gate.u_cell.enable_latched);
        assert (original.u_active_gate.u_cell.enable_latched == mutant.u_active_gate.u_cell.enable_latched);
    end

    // pending_gain reaches the synthesizer only with the take, outside reset
    always_comb begin
        if (judged && rst_n && original_take) begin
            assert (original_gain == mutant_gain);
        end
    end

    // induction aids: the fetch takes its steps one at a time, and the gains are settled when it arms
    always_comb begin
        if (judged) begin
            if (original.fetch_ready) begin
                assert (!original.fetch_spur_read && !original.spur_capture && !original.context_wanted);
                assert (!original.fetch_context_read && !original.context_capture && !original.gain_capture);
                assert (original_gain == original.gain_rounded);
            end
            if (original.armed) begin
                assert (!original.fetch_ready && !original.fetch_spur_read && !original.spur_capture);
                assert (!original.context_wanted && !original.fetch_context_read);
                assert (!original.context_capture && !original.gain_capture);
                assert (original_gain == mutant_gain && mutant_gain == original.gain_rounded);
            end
            if (original.gain_capture) begin
                assert (!original.fetch_spur_read && !original.spur_capture && !original.context_wanted);
                assert (!original.fetch_context_read && !original.context_capture);
            end
            if (original.context_capture) begin
                assert (!original.fetch_spur_read && !original.spur_capture && !original.context_wanted);
                assert (!original.fetch_context_read);
            end
            if (original.fetch_context_read) begin
                assert (original.context_wanted);
            end
            if (original.spur_capture) begin
                assert (!original.fetch_spur_read);
            end
        end
    end

endmodule
