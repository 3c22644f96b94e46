module spc_tracker_addback #(
    parameter int SPURS = 3,
    parameter int PAIRS = 1
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   start,
    input  logic                   start_first,
    input  logic [4:0]             age,
    input  logic                   live,
    input  logic                   first,
    input  logic                   full,
    input  logic [SPURS*24-1:0]    gain_now,
    input  logic [SPURS*PAIRS-1:0] pair_select,
    input  logic [SPURS-1:0]       upper,
    input  logic [SPURS*2-1:0]     partner,
    input  logic [PAIRS*12-1:0]    rho,
    input  logic [PAIRS*32-1:0]    step_difference,
    input  logic [PAIRS*16-1:0]    start_difference,
    output logic [SPURS*28-1:0]    addend,
    output logic [PAIRS*32-1:0]    coupling
);

    // window sums over the segments of a bin with one applied gain each
    localparam int WEIGHT_0 = SPURS == 2 ? 3872 : SPURS == 3 ? 4300 : 4746;
    localparam int WEIGHT_1 = SPURS == 2 ? 12224 : SPURS == 3 ? 11880 : 11500;
    localparam int WEIGHT_2 = SPURS == 2 ? 288 : SPURS == 3 ? 204 : 138;

    // cycles of the frame, counted from its start
    localparam int LOOKUP_AGE = 1;
    localparam int COVARIANCE_AGE = 2 * PAIRS + 1;
    localparam int COUPLING_AGE = 2 * PAIRS + 2;
    localparam int ROTATE_AGE = SPURS;

    logic                      snapshot_clock;
    logic                      phase_clock;
    logic                      covariance_clock;
    logic                      coupling_rows_clock;
    logic                      rotate_clock;
    logic                      lead_clock;

    logic [SPURS*24-1:0]       snapshot_0;
    logic [SPURS*24-1:0]       snapshot_1;
    logic [SPURS*24-1:0]       snapshot_2;
    logic [PAIRS*32-1:0]       phase;
    logic [PAIRS*10-1:0]       old_index;
    logic [PAIRS*24-1:0]       phasor;
    logic [PAIRS*24-1:0]       old_phasor;
    logic [PAIRS*40-1:0]       covariance;
    logic [SPURS*24-1:0]       weighted;
    logic [30:0]               coupling_sum_i;
    logic [30:0]               coupling_carry_i;
    logic [30:0]               coupling_sum_q;
    logic [30:0]               coupling_carry_q;
    logic [23:0]               rotation_sum_i;
    logic [23:0]               rotation_carry_i;
    logic [23:0]               rotation_sum_q;
    logic [23:0]               rotation_carry_q;
    logic [24:0]               lead_sum_i;
    logic [24:0]               lead_carry_i;
    logic [24:0]               lead_sum_q;
    logic [24:0]               lead_carry_q;

    logic                      phase_step;
    logic                      lookup_step;
    logic [4:0]                lookup_item;
    logic                      covariance_step;
    logic                      coupling_rows_step;
    logic [4:0]                coupling_rows_pair;
    logic                      coupling_step;
    logic [4:0]                coupling_pair;
    logic                      weight_step;
    logic [1:0]                weight_spur;
    logic                      rotate_step;
    logic [1:0]                rotate_spur;
    logic                      lead_step;
    logic [1:0]                lead_spur;
    logic                      addend_step;
    logic [1:0]                addend_spur;

    logic [30:0]               coupling_row_sum_i;
    logic [30:0]               coupling_row_carry_i;
    logic [30:0]               coupling_row_sum_q;
    logic [30:0]               coupling_row_carry_q;
    logic [23:0]               rotation_row_sum_i;
    logic [23:0]               rotation_row_carry_i;
    logic [23:0]               rotation_row_sum_q;
    logic [23:0]               rotation_row_carry_q;
    logic [24:0]               lead_row_sum_i;
    logic [24:0]               lead_row_carry_i;
    logic [24:0]               lead_row_sum_q;
    logic [24:0]               lead_row_carry_q;
    logic [9:0]                lookup_index;
    logic signed [11:0]        cosine;
    logic signed [11:0]        sine;
    logic [11:0]               coupling_rho;
    logic [39:0]               coupling_covariance;
    logic [15:0]               coupling_i;
    logic [15:0]               coupling_q;
    logic [14:0]               unused_coupling_i;
    logic [14:0]               unused_coupling_q;
    logic signed [11:0]        weight_0_i;
    logic signed [11:0]        weight_1_i;
    logic signed [11:0]        weight_2_i;
    logic signed [11:0]        weight_0_q;
    logic signed [11:0]        weight_1_q;
    logic signed [11:0]        weight_2_q;
    logic signed [27:0]        weighted_sum_i;
    logic signed [27:0]        weighted_sum_q;
    logic [11:0]               weighted_i;
    logic [11:0]               weighted_q;
    logic [1:0]                unused_weighted_sign_i;
    logic [1:0]                unused_weighted_sign_q;
    logic [13:0]               unused_weighted_fraction_i;
    logic [13:0]               unused_weighted_fraction_q;
    logic [23:0]               rotate_phasor;
    logic [23:0]               rotate_gain;
    logic                      rotate_conjugate;
    logic [12:0]               rotation_i;
    logic [12:0]               rotation_q;
    logic [10:0]               unused_rotation_i;
    logic [10:0]               unused_rotation_q;
    logic [11:0]               lead_rho;
    logic [23:0]               lead_gain;
    logic [24:0]               lead_addend_i;
    logic [24:0]               lead_addend_q;
    logic [13:0]               addend_i;
    logic [13:0]               addend_q;
    logic [10:0]               unused_addend_i;
    logic [10:0]               unused_addend_q;

    // schedule, with every index held in range outside its cycles
    assign phase_step = live && age == 5'd0;
    assign lookup_step = live && age >= 5'(LOOKUP_AGE) && age < 5'(LOOKUP_AGE + 2 * PAIRS);
    assign lookup_item = lookup_step ? age - 5'(LOOKUP_AGE) : 5'd0;
    assign covariance_step = live && age == 5'(COVARIANCE_AGE);
    assign coupling_rows_step = live && age >= 5'(COUPLING_AGE) && age < 5'(COUPLING_AGE + PAIRS);
    assign coupling_rows_pair = coupling_rows_step ? age - 5'(COUPLING_AGE) : 5'd0;
    assign coupling_step = live && age >= 5'(COUPLING_AGE + 1) && age < 5'(COUPLING_AGE + 1 + PAIRS);
    assign coupling_pair = coupling_step ? age - 5'(COUPLING_AGE + 1) : 5'd0;
    assign weight_step = live && age < 5'(SPURS);
    assign weight_spur = weight_step ? 2'(age) : 2'd0;
    assign rotate_step = live && age >= 5'(ROTATE_AGE) && age < 5'(ROTATE_AGE + SPURS);
    assign rotate_spur = rotate_step ? 2'(age - 5'(ROTATE_AGE)) : 2'd0;
    assign lead_step = live && age >= 5'(ROTATE_AGE + 1) && age < 5'(ROTATE_AGE + 1 + SPURS);
    assign lead_spur = lead_step ? 2'(age - 5'(ROTATE_AGE + 1)) : 2'd0;
    assign addend_step = live && age >= 5'(ROTATE_AGE + 2) && age < 5'(ROTATE_AGE + 2 + SPURS);
    assign addend_spur = addend_step ? 2'(age - 5'(ROTATE_AGE + 2)) : 2'd0;

    // applied gains of the last three frames, all three the switch's gains at the first frame
    spc_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        snapshot_2 <= gain_now;
        snapshot_1 <= start_first ? gain_now : snapshot_2;
        snapshot_0 <= start_first ? gain_now : snapshot_1;
    end

    // partner phase difference at the middle of the bin, and the top bits 256 bins back
    spc_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_step),
        .test_enable (scan_en),
        .gated_clk   (phase_clock)
    );

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_phase
        logic [31:0] base;
        logic [31:0] difference;
        logic [9:0]  old_top;
        logic [21:0] unused_old_phase;

        assign base = first ? {start_difference[pair*16 +: 16], 16'd0} : phase[pair*32 +: 32];
        assign difference = step_difference[pair*32 +: 32];
        assign {old_top, unused_old_phase} = base + (difference << 6) - (difference << 14);

        always_ff @(posedge phase_clock) begin
            phase[pair*32 +: 32] <= base + (difference << 6);
            old_index[pair*10 +: 10] <= old_top;
        end
    end

    // phasor lookups, new and old of each pair in turn
    assign lookup_index = lookup_item[0] ? old_index[32'(lookup_item[4:1])*10 +: 10]
                                         : phase[32'(lookup_item[4:1])*32+22 +: 10];

    spc_quarter_wave u_quarter_wave (
        .index  (lookup_index),
        .cosine (cosine),
        .sine   (sine)
    );

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_phasor
        logic        phasor_clock;
        logic        old_phasor_clock;
        logic [23:0] new_value;
        logic [23:0] old_value;

        spc_clock_gate u_phasor_gate (
            .clk         (clk),
            .enable      (lookup_step && lookup_item == 5'(2 * pair)),
            .test_enable (scan_en),
            .gated_clk   (phasor_clock)
        );

        spc_clock_gate u_old_phasor_gate (
            .clk         (clk),
            .enable      (lookup_step && lookup_item == 5'(2 * pair + 1)),
            .test_enable (scan_en),
            .gated_clk   (old_phasor_clock)
        );

        always_ff @(posedge phasor_clock) begin
            new_value <= {sine, cosine};
        end

        always_ff @(posedge old_phasor_clock) begin
            old_value <= {sine, cosine};
        end

        assign phasor[pair*24 +: 24] = new_value;
        assign old_phasor[pair*24 +: 24] = old_value;
    end

    // covariance sums
    spc_clock_gate u_covariance_gate (
        .clk         (clk),
        .enable      (covariance_step),
        .test_enable (scan_en),
        .gated_clk   (covariance_clock)
    );

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_covariance
        logic signed [19:0] sum_i;
        logic signed [19:0] sum_q;
        logic signed [11:0] new_i;
        logic signed [11:0] new_q;
        logic signed [11:0] old_i;
        logic signed [11:0] old_q;

        assign sum_i = first ? 20'sd0 : covariance[pair*40 +: 20];
        assign sum_q = first ? 20'sd0 : covariance[pair*40+20 +: 20];
        assign new_i = phasor[pair*24 +: 12];
        assign new_q = phasor[pair*24+12 +: 12];
        assign old_i = full ? old_phasor[pair*24 +: 12] : 12'sd0;
        assign old_q = full ? old_phasor[pair*24+12 +: 12] : 12'sd0;

        always_ff @(posedge covariance_clock) begin
            covariance[pair*40 +: 20] <= sum_i + 20'(new_i) - 20'(old_i);
            covariance[pair*40+20 +: 20] <= sum_q + 20'(new_q) - 20'(old_q);
        end
    end

    // cf = round(rho C, 15), one pair a cycle
    assign coupling_rho = rho[32'(coupling_rows_pair)*12 +: 12];
    assign coupling_covariance = covariance[32'(coupling_rows_pair)*40 +: 40];

    spc_clock_gate u_coupling_rows_gate (
        .clk         (clk),
        .enable      (coupling_rows_step),
        .test_enable (scan_en),
        .gated_clk   (coupling_rows_clock)
    );

    spc_multiply_add #(
        .TERMS              (1),
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (31)
    ) u_coupling_i (
        .multiplicand (coupling_covariance[19:0]),
        .multiplier   (coupling_rho),
        .negate       (1'b0),
        .addend       (31'h4000),
        .sum          (coupling_row_sum_i),
        .carry        (coupling_row_carry_i)
    );

    spc_multiply_add #(
        .TERMS              (1),
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (31)
    ) u_coupling_q (
        .multiplicand (coupling_covariance[39:20]),
        .multiplier   (coupling_rho),
        .negate       (1'b0),
        .addend       (31'h4000),
        .sum          (coupling_row_sum_q),
        .carry        (coupling_row_carry_q)
    );

    always_ff @(posedge coupling_rows_clock) begin
        coupling_sum_i <= coupling_row_sum_i;
        coupling_carry_i <= coupling_row_carry_i;
        coupling_sum_q <= coupling_row_sum_q;
        coupling_carry_q <= coupling_row_carry_q;
    end

    assign {coupling_i, unused_coupling_i} = coupling_sum_i + coupling_carry_i;
    assign {coupling_q, unused_coupling_q} = coupling_sum_q + coupling_carry_q;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_coupling
        logic        coupling_clock;
        logic [31:0] value;

        spc_clock_gate u_coupling_gate (
            .clk         (clk),
            .enable      (coupling_step && coupling_pair == 5'(pair)),
            .test_enable (scan_en),
            .gated_clk   (coupling_clock)
        );

        always_ff @(posedge coupling_clock) begin
            value <= {coupling_q, coupling_i};
        end

        assign coupling[pair*32 +: 32] = value;
    end

    // g_hat = round(W0 a0 + W1 a1 + W2 a2, 14), one spur a cycle
    assign weight_0_i = snapshot_0[32'(weight_spur)*24 +: 12];
    assign weight_1_i = snapshot_1[32'(weight_spur)*24 +: 12];
    assign weight_2_i = snapshot_2[32'(weight_spur)*24 +: 12];
    assign weight_0_q = snapshot_0[32'(weight_spur)*24+12 +: 12];
    assign weight_1_q = snapshot_1[32'(weight_spur)*24+12 +: 12];
    assign weight_2_q = snapshot_2[32'(weight_spur)*24+12 +: 12];
    assign weighted_sum_i = 28'(WEIGHT_0) * 28'(weight_0_i) + 28'(WEIGHT_1) * 28'(weight_1_i)
                          + 28'(WEIGHT_2) * 28'(weight_2_i) + 28'sd8192;
    assign weighted_sum_q = 28'(WEIGHT_0) * 28'(weight_0_q) + 28'(WEIGHT_1) * 28'(weight_1_q)
                          + 28'(WEIGHT_2) * 28'(weight_2_q) + 28'sd8192;

    assign {unused_weighted_sign_i, weighted_i, unused_weighted_fraction_i} = weighted_sum_i;
    assign {unused_weighted_sign_q, weighted_q, unused_weighted_fraction_q} = weighted_sum_q;

    for (genvar spur = 0; spur < SPURS; spur++) begin : g_weighted
        logic        weighted_clock;
        logic [23:0] value;

        spc_clock_gate u_weighted_gate (
            .clk         (clk),
            .enable      (weight_step && weight_spur == 2'(spur)),
            .test_enable (scan_en),
            .gated_clk   (weighted_clock)
        );

        always_ff @(posedge weighted_clock) begin
            value <= {weighted_q, weighted_i};
        end

        assign weighted[spur*24 +: 24] = value;
    end

    // partner tone rotated by the phasor, conjugate for the upper spur
    function automatic logic [23:0] pair_phasor(
        logic [1:0]             spur,
        logic [SPURS*PAIRS-1:0] selects,
        logic [PAIRS*24-1:0]    values
    );
        logic [23:0] selected;
        selected = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (selects[32'(spur)*PAIRS+pair]) begin
                selected = selected | values[pair*24 +: 24];
            end
        end
        return selected;
    endfunction

    assign rotate_phasor = pair_phasor(rotate_spur, pair_select, phasor);
    assign rotate_gain = weighted[32'(partner[32'(rotate_spur)*2 +: 2])*24 +: 24];
    assign rotate_conjugate = upper[32'(rotate_spur)];

    spc_clock_gate u_rotate_gate (
        .clk         (clk),
        .enable      (rotate_step),
        .test_enable (scan_en),
        .gated_clk   (rotate_clock)
    );

    spc_multiply_add #(
        .TERMS              (2),
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (24)
    ) u_rotation_i (
        .multiplicand (rotate_gain),
        .multiplier   (rotate_phasor),
        .negate       ({~rotate_conjugate, 1'b0}),
        .addend       (24'd1024),
        .sum          (rotation_row_sum_i),
        .carry        (rotation_row_carry_i)
    );

    spc_multiply_add #(
        .TERMS              (2),
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (24)
    ) u_rotation_q (
        .multiplicand ({rotate_gain[11:0], rotate_gain[23:12]}),
        .multiplier   (rotate_phasor),
        .negate       ({rotate_conjugate, 1'b0}),
        .addend       (24'd1024),
        .sum          (rotation_row_sum_q),
        .carry        (rotation_row_carry_q)
    );

    always_ff @(posedge rotate_clock) begin
        rotation_sum_i <= rotation_row_sum_i;
        rotation_carry_i <= rotation_row_carry_i;
        rotation_sum_q <= rotation_row_sum_q;
        rotation_carry_q <= rotation_row_carry_q;
    end

    // lead = round(rho v, 11) with g_hat added in, rho zero for a single spur
    assign {rotation_i, unused_rotation_i} = rotation_sum_i + rotation_carry_i;
    assign {rotation_q, unused_rotation_q} = rotation_sum_q + rotation_carry_q;
    assign lead_gain = weighted[32'(lead_spur)*24 +: 24];
    assign lead_addend_i = {{2{lead_gain[11]}}, lead_gain[11:0], 11'd1024};
    assign lead_addend_q = {{2{lead_gain[23]}}, lead_gain[23:12], 11'd1024};

    always_comb begin
        lead_rho = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (pair_select[32'(lead_spur)*PAIRS+pair]) begin
                lead_rho = lead_rho | rho[pair*12 +: 12];
            end
        end
    end

    spc_clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (lead_step),
        .test_enable (scan_en),
        .gated_clk   (lead_clock)
    );

    spc_multiply_add #(
        .TERMS              (1),
        .MULTIPLICAND_WIDTH (13),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (25)
    ) u_lead_i (
        .multiplicand (rotation_i),
        .multiplier   (lead_rho),
        .negate       (1'b0),
        .addend       (lead_addend_i),
        .sum          (lead_row_sum_i),
        .carry        (lead_row_carry_i)
    );

    spc_multiply_add #(
        .TERMS              (1),
        .MULTIPLICAND_WIDTH (13),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (25)
    ) u_lead_q (
        .multiplicand (rotation_q),
        .multiplier   (lead_rho),
        .negate       (1'b0),
        .addend       (lead_addend_q),
        .sum          (lead_row_sum_q),
        .carry        (lead_row_carry_q)
    );

    always_ff @(posedge lead_clock) begin
        lead_sum_i <= lead_row_sum_i;
        lead_carry_i <= lead_row_carry_i;
        lead_sum_q <= lead_row_sum_q;
        lead_carry_q <= lead_row_carry_q;
    end

    // g_hat + lead
    assign {addend_i, unused_addend_i} = lead_sum_i + lead_carry_i;
    assign {addend_q, unused_addend_q} = lead_sum_q + lead_carry_q;

    for (genvar spur = 0; spur < SPURS; spur++) begin : g_addend
        logic        addend_clock;
        logic [27:0] value;

        spc_clock_gate u_addend_gate (
            .clk         (clk),
            .enable      (addend_step && addend_spur == 2'(spur)),
            .test_enable (scan_en),
            .gated_clk   (addend_clock)
        );

        always_ff @(posedge addend_clock) begin
            value <= {addend_q, addend_i};
        end

        assign addend[spur*28 +: 28] = value;
    end

endmodule
