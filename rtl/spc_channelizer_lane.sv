module spc_channelizer_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [23:0] mix_cos,
    input  logic [23:0] mix_sin,
    input  logic [31:0] windowed_even,
    input  logic [31:0] windowed_odd,
    input  logic        restart_even,
    input  logic        restart_odd,
    input  logic        dump_even,
    input  logic        dump_odd,
    output logic [31:0] bin
);

    // The accumulators start a bin from this offset instead of zero. It removes the 2^16
    // carried by each of the 12 partial-product rows of the 64 pairs of a bin and adds the
    // rounding half of bin = round(acc, 16).
    localparam logic [35:0] OFFSET = 36'(-(64'd1365 << 23) + (64'd1 << 15));

    logic [17:0] cos_digits [2];
    logic [17:0] sin_digits [2];
    logic [15:0] rounded [4];
    logic        gated_clk;

    // C1 digits, the sine negated for acc.q -= v sin
    for (genvar index = 0; index < 2; index++) begin : g_sample
        logic [17:0] cos_code;
        logic [17:0] sin_code;

        spc_booth_encoder #(.WIDTH(12), .NEGATE(1'b0)) u_cos_encoder (
            .value    (mix_cos[index*12 +: 12]),
            .one      (cos_code[5:0]),
            .two      (cos_code[11:6]),
            .negative (cos_code[17:12])
        );

        spc_booth_encoder #(.WIDTH(12), .NEGATE(1'b1)) u_sin_encoder (
            .value    (mix_sin[index*12 +: 12]),
            .one      (sin_code[5:0]),
            .two      (sin_code[11:6]),
            .negative (sin_code[17:12])
        );

        always_ff @(posedge clk) begin
            cos_digits[index] <= cos_code;
            sin_digits[index] <= sin_code;
        end
    end

    // C2 to C4 for each product: even I, even Q, odd I, odd Q. Each product keeps its
    // registers in its own generate block rather than in arrays, which synthesis maps as
    // memories and renames when it drops their constant bits.
    for (genvar product = 0; product < 4; product++) begin : g_product
        logic [31:0] windowed;
        logic [17:0] digits0;
        logic [17:0] digits1;
        logic [28:0] sum;
        logic [28:0] carry;
        logic [28:0] row_sum;
        logic [28:0] row_carry;
        logic        restart;
        logic [35:0] base;
        logic        base_carry;
        logic [35:0] partial_sum;
        logic [35:0] partial_carry;
        logic [17:0] next_low;
        logic        next_carry;
        logic [17:0] next_high;
        logic [17:0] accumulator_low;
        logic [17:0] accumulator_high;
        logic        accumulator_carry;
        logic [17:0] total_high;

        // C2 mixing product in two rows
        assign windowed = product < 2 ? windowed_even : windowed_odd;
        assign digits0 = product % 2 == 0 ? cos_digits[0] : sin_digits[0];
        assign digits1 = product % 2 == 0 ? cos_digits[1] : sin_digits[1];

        spc_mix_product u_mix_product (
            .sample0 (windowed[15:0]),
            .sample1 (windowed[31:16]),
            .digits0 (digits0),
            .digits1 (digits1),
            .sum     (sum),
            .carry   (carry)
        );

        always_ff @(posedge clk) begin
            row_sum <= sum;
            row_carry <= carry;
        end

        // C3 accumulator. The carry out of the low half reaches the high half a cycle later,
        // so that no add spans all 36 bits. A bin is complete once that carry is added in C4.
        assign restart = product < 2 ? restart_even : restart_odd;
        assign base = restart ? OFFSET : {accumulator_high, accumulator_low};
        assign base_carry = ~restart & accumulator_carry;

        spc_carry_save_adder #(.WIDTH(36)) u_adder (
            .first  (base),
            .second ({7'd0, row_sum}),
            .third  ({7'd0, row_carry}),
            .sum    (partial_sum),
            .carry  (partial_carry)
        );

        assign {next_carry, next_low} = {1'b0, partial_sum[17:0]} + {1'b0, partial_carry[17:0]};
        assign next_high = partial_sum[35:18] + partial_carry[35:18] + {17'd0, base_carry};

        always_ff @(posedge clk) begin
            accumulator_low <= next_low;
            accumulator_carry <= next_carry;
            accumulator_high <= next_high;
        end

        // C4 rounded bin
        assign total_high = accumulator_high + {17'd0, accumulator_carry};

        spc_bin_saturate u_saturate (
            .accumulator ({total_high, accumulator_low[17:16]}),
            .bin         (rounded[product])
        );
    end

    // C4 bin register, loaded once a bin
    spc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (dump_even | dump_odd),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        bin <= dump_odd ? {rounded[3], rounded[2]} : {rounded[1], rounded[0]};
    end

endmodule
