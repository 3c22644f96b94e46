module spc_channelizer #(
    parameter int SPURS = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic [31:0]         residual,
    input  logic [SPURS*24-1:0] mix_cos,
    input  logic [SPURS*24-1:0] mix_sin,
    input  logic                residual_first,
    output logic                bin_valid,
    output logic                bin_first,
    output logic [SPURS*32-1:0] bin_data
);

    logic [4:0]  position;
    logic        parity;
    logic        started;
    logic        filled;
    logic        active;
    logic [4:0]  next_position;
    logic        next_parity;
    logic        next_started;
    logic        next_filled;
    logic        next_active;
    logic        wrap;
    logic [2:1]  restart_even;
    logic [2:1]  restart_odd;
    logic [3:1]  dump_even;
    logic [3:1]  dump_odd;
    logic [3:1]  dump_first;
    logic [31:0] windowed_even;
    logic [31:0] windowed_odd;

    // Bin schedule of the pair in the output register. Position is the pair within its half
    // bin, parity the half count modulo 2, started and filled mark one and two half bins
    // since the last switch.
    assign wrap = position == 5'd31;

    always_comb begin
        if (residual_first) begin
            next_position = '0;
            next_parity = 1'b0;
            next_started = 1'b0;
            next_filled = 1'b0;
            next_active = 1'b1;
        end else begin
            next_position = position + 5'd1;
            next_parity = parity ^ wrap;
            next_started = started | wrap;
            next_filled = filled | (started & wrap);
            next_active = active;
        end
    end

    // C1 schedule and bin control, then delays to C3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position <= '0;
            parity <= 1'b0;
            started <= 1'b0;
            filled <= 1'b0;
            active <= 1'b0;
            restart_even <= '0;
            restart_odd <= '0;
            dump_even <= '0;
            dump_odd <= '0;
            dump_first <= '0;
        end else begin
            position <= next_position;
            parity <= next_parity;
            started <= next_started;
            filled <= next_filled;
            active <= next_active;
            restart_even <= {restart_even[1], next_position == 5'd0 & ~next_parity};
            restart_odd <= {restart_odd[1], next_position == 5'd0 & next_parity};
            dump_even <= {dump_even[2:1], next_active & next_position == 5'd31 & next_parity};
            dump_odd <= {dump_odd[2:1], next_active & next_position == 5'd31 & ~next_parity & next_filled};
            dump_first <= {dump_first[2:1], next_active & next_position == 5'd31 & next_parity & ~next_filled};
        end
    end

    // C1 shared window
    spc_window u_window (
        .clk           (clk),
        .residual      (residual),
        .first         (residual_first),
        .position      (next_position),
        .parity        (next_parity),
        .windowed_even (windowed_even),
        .windowed_odd  (windowed_odd)
    );

    // C1 to C4, one lane per spur
    for (genvar spur = 0; spur < SPURS; spur++) begin : g_spur
        spc_channelizer_lane u_lane (
            .clk           (clk),
            .scan_en       (scan_en),
            .mix_cos       (mix_cos[spur*24 +: 24]),
            .mix_sin       (mix_sin[spur*24 +: 24]),
            .windowed_even (windowed_even),
            .windowed_odd  (windowed_odd),
            .restart_even  (restart_even[2]),
            .restart_odd   (restart_odd[2]),
            .dump_even     (dump_even[3]),
            .dump_odd      (dump_odd[3]),
            .bin           (bin_data[spur*32 +: 32])
        );
    end

    // C4 bin valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
        end else begin
            bin_valid <= dump_even[3] | dump_odd[3];
            bin_first <= dump_first[3];
        end
    end

endmodule
