module spc_tracker_plan #(
    parameter int SPURS = 3,
    parameter int PAIRS = 1
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   prepare,
    input  logic                   load,
    input  logic [SPURS*64-1:0]    descriptor,
    output logic [SPURS-1:0]       enable,
    output logic [SPURS-1:0]       upper,
    output logic [SPURS*2-1:0]     partner,
    output logic [SPURS*PAIRS-1:0] pair_select,
    output logic [PAIRS*12-1:0]    rho,
    output logic [PAIRS*32-1:0]    step_difference,
    output logic [PAIRS*16-1:0]    start_difference
);

    logic                   decode_clock;
    logic                   plan_clock;

    logic [SPURS-1:0]       spur_enable;
    logic [SPURS-1:0]       spur_upper;
    logic [SPURS-1:0]       lower;
    logic [SPURS-1:0]       pair_rank [SPURS];
    logic [SPURS*PAIRS-1:0] spur_pair;
    logic [SPURS*2-1:0]     spur_partner;
    logic [PAIRS*12-1:0]    pair_rho;
    logic [PAIRS*32-1:0]    pair_step_difference;
    logic [PAIRS*16-1:0]    pair_start_difference;

    logic [SPURS-1:0]       decoded_enable;
    logic [SPURS-1:0]       decoded_upper;
    logic [SPURS*2-1:0]     decoded_partner;
    logic [SPURS*PAIRS-1:0] decoded_pair;

    // The pairs are decoded a cycle before the frame that takes the plan, and the differences
    // are formed at its start, so that neither step holds both the decode and a 32-bit add.
    spc_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (prepare),
        .test_enable (scan_en),
        .gated_clk   (decode_clock)
    );

    spc_clock_gate u_plan_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (plan_clock)
    );

    // s < p pair when both are enabled and each names the other with partner valid set
    always_comb begin
        spur_upper = '0;
        lower = '0;
        for (int s = 0; s < SPURS; s++) begin
            spur_enable[s] = descriptor[s*64+48];
        end
        for (int s = 0; s < SPURS; s++) begin
            for (int p = 0; p < SPURS; p++) begin
                if (p > s && spur_enable[s] && descriptor[s*64+51] && 32'(descriptor[s*64+49 +: 2]) == p
                        && spur_enable[p] && descriptor[p*64+51] && 32'(descriptor[p*64+49 +: 2]) == s) begin
                    lower[s] = 1'b1;
                    spur_upper[p] = 1'b1;
                end
            end
        end
    end

    // pairs are numbered by their lower spur
    always_comb begin
        for (int s = 0; s < SPURS; s++) begin
            pair_rank[s] = '0;
            for (int l = 0; l < SPURS; l++) begin
                if (l < s) begin
                    pair_rank[s] = pair_rank[s] + SPURS'(lower[l]);
                end
            end
        end
    end

    always_comb begin
        spur_pair = '0;
        for (int s = 0; s < SPURS; s++) begin
            for (int pair = 0; pair < PAIRS; pair++) begin
                if (lower[s] && 32'(pair_rank[s]) == pair) begin
                    spur_pair[s*PAIRS+pair] = 1'b1;
                    for (int p = 0; p < SPURS; p++) begin
                        if (p > s && 32'(descriptor[s*64+49 +: 2]) == p) begin
                            spur_pair[p*PAIRS+pair] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // a single spur names itself, so that its partner index stays in range
    always_comb begin
        for (int s = 0; s < SPURS; s++) begin
            if (lower[s] || spur_upper[s]) begin
                spur_partner[s*2 +: 2] = descriptor[s*64+49 +: 2];
            end else begin
                spur_partner[s*2 +: 2] = 2'(s);
            end
        end
    end

    always_ff @(posedge decode_clock) begin
        decoded_enable <= spur_enable;
        decoded_upper <= spur_upper;
        decoded_partner <= spur_partner;
        decoded_pair <= spur_pair;
    end

    // partner differences and the clamped coupling
    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            logic [31:0]        lower_step;
            logic [31:0]        upper_step;
            logic [15:0]        lower_start;
            logic [15:0]        upper_start;
            logic signed [11:0] coupling;
            lower_step = '0;
            upper_step = '0;
            lower_start = '0;
            upper_start = '0;
            coupling = '0;
            for (int s = 0; s < SPURS; s++) begin
                if (decoded_pair[s*PAIRS+pair] && !decoded_upper[s]) begin
                    lower_step = lower_step | descriptor[s*64 +: 32];
                    lower_start = lower_start | descriptor[s*64+32 +: 16];
                    coupling = coupling | descriptor[s*64+52 +: 12];
                end
                if (decoded_pair[s*PAIRS+pair] && decoded_upper[s]) begin
                    upper_step = upper_step | descriptor[s*64 +: 32];
                    upper_start = upper_start | descriptor[s*64+32 +: 16];
                end
            end
            pair_step_difference[pair*32 +: 32] = upper_step - lower_step;
            pair_start_difference[pair*16 +: 16] = upper_start - lower_start;
            if (coupling > 12'sd1792) begin
                pair_rho[pair*12 +: 12] = 12'sd1792;
            end else if (coupling < -12'sd1792) begin
                pair_rho[pair*12 +: 12] = -12'sd1792;
            end else begin
                pair_rho[pair*12 +: 12] = coupling;
            end
        end
    end

    always_ff @(posedge plan_clock) begin
        enable <= decoded_enable;
        upper <= decoded_upper;
        partner <= decoded_partner;
        pair_select <= decoded_pair;
        rho <= pair_rho;
        step_difference <= pair_step_difference;
        start_difference <= pair_start_difference;
    end

endmodule
