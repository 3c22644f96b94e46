module spc #(
    parameter int SPURS = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_i_valid,
    input  logic        smp_i_sync,
    input  logic [31:0] smp_i_data,
    output logic        smp_o_valid,
    output logic        smp_o_sync,
    output logic [31:0] smp_o_data,

    input  logic        aclk,
    input  logic        aresetn,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // plan control
    logic                  take_armed;
    logic                  switch_ready;
    logic [SPURS*64-1:0]   pending_descriptor;
    logic                  pending_load;
    logic [SPURS*24-1:0]   pending_gain;
    logic                  switch_take;
    logic                  switch_pulse;
    logic [SPURS*64-1:0]   active_descriptor;
    logic [5:0]            active_range;

    // synthesizer and channelizer
    logic                  gain_load;
    logic [SPURS*24-1:0]   gain_value;
    logic [SPURS*24-1:0]   gain_now;
    logic [SPURS*24-1:0]   mix_cos;
    logic [SPURS*24-1:0]   mix_sin;
    logic                  residual_first;
    logic                  saturated;
    logic                  bin_valid;
    logic                  bin_first;
    logic [SPURS*32-1:0]   bin_data;

    // tracker memories
    logic                  context_read;
    logic [5:0]            context_read_row;
    logic [511:0]          context_read_data;
    logic                  context_write;
    logic [5:0]            context_write_row;
    logic [511:0]          context_write_data;
    logic                  history_read;
    logic                  history_write;
    logic [7:0]            history_address;
    logic [SPURS*32-1:0]   history_write_data;
    logic [SPURS*32-1:0]   history_read_data;
    logic                  row_hold;
    logic [5:0]            row_hold_row;

    // registers
    logic [3:0]            control_shift;
    logic                  control_track;
    logic [SPURS-1:0]      control_pause;

    // core reset
    logic                  core_reset_n;
    logic                  take_reset_n;

    // scan chains are stitched in the flow, so the outputs stand tied low here
    assign scan_out = '0;

    // The core takes rst_n through one register, since its 445 ps budget leaves too
    // little of the cycle for the tree to every flop. The input register takes the port
    // directly, so no pair is accepted in reset.
    always_ff @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    // The switch take crosses the die and has its own reset register, apart from the core
    // reset's tree. It stays low one cycle longer than core_reset_n, a cycle in which nothing
    // can be armed yet, so the take is unchanged and synthesis does not merge the two.
    always_ff @(posedge clk) begin
        take_reset_n <= rst_n & core_reset_n;
    end

    spc_sample_path #(.SPURS(SPURS)) u_sample_path (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .port_reset_n       (rst_n),
        .scan_en            (scan_en),
        .smp_i_valid        (smp_i_valid),
        .smp_i_sync         (smp_i_sync),
        .smp_i_data         (smp_i_data),
        .smp_o_valid        (smp_o_valid),
        .smp_o_sync         (smp_o_sync),
        .smp_o_data         (smp_o_data),
        .take_armed         (take_armed),
        .switch_ready       (switch_ready),
        .pending_descriptor (pending_descriptor),
        .pending_load       (pending_load),
        .pending_gain       (pending_gain),
        .switch_take        (switch_take),
        .gain_load          (gain_load),
        .gain_value         (gain_value),
        .gain_now           (gain_now),
        .mix_cos            (mix_cos),
        .mix_sin            (mix_sin),
        .residual_first     (residual_first),
        .saturated          (saturated)
    );

    spc_channelizer #(.SPURS(SPURS)) u_channelizer (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .residual       (smp_o_data),
        .mix_cos        (mix_cos),
        .mix_sin        (mix_sin),
        .residual_first (residual_first),
        .bin_valid      (bin_valid),
        .bin_first      (bin_first),
        .bin_data       (bin_data)
    );

    spc_tracker #(.SPURS(SPURS)) u_tracker (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .switch_pulse       (switch_pulse),
        .active_descriptor  (active_descriptor),
        .active_range       (active_range),
        .control_shift      (control_shift),
        .control_track      (control_track),
        .control_pause      (control_pause),
        .bin_valid          (bin_valid),
        .bin_first          (bin_first),
        .bin_data           (bin_data),
        .gain_now           (gain_now),
        .gain_load          (gain_load),
        .gain_value         (gain_value),
        .context_read       (context_read),
        .context_read_row   (context_read_row),
        .context_read_data  (context_read_data),
        .context_write      (context_write),
        .context_write_row  (context_write_row),
        .context_write_data (context_write_data),
        .history_read       (history_read),
        .history_write      (history_write),
        .history_address    (history_address),
        .history_write_data (history_write_data),
        .history_read_data  (history_read_data),
        .row_hold           (row_hold),
        .row_hold_row       (row_hold_row)
    );

    spc_control #(.SPURS(SPURS)) u_control (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .take_reset_n       (take_reset_n),
        .port_reset_n       (rst_n),
        .aclk               (aclk),
        .aresetn            (aresetn),
        .scan_en            (scan_en),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .take_armed         (take_armed),
        .switch_ready       (switch_ready),
        .pending_descriptor (pending_descriptor),
        .pending_load       (pending_load),
        .pending_gain       (pending_gain),
        .switch_take        (switch_take),
        .switch_pulse       (switch_pulse),
        .active_descriptor  (active_descriptor),
        .active_range       (active_range),
        .control_shift      (control_shift),
        .control_track      (control_track),
        .control_pause      (control_pause),
        .saturated          (saturated),
        .bin_valid          (bin_valid),
        .context_read       (context_read),
        .context_read_row   (context_read_row),
        .context_read_data  (context_read_data),
        .context_write      (context_write),
        .context_write_row  (context_write_row),
        .context_write_data (context_write_data),
        .history_read       (history_read),
        .history_write      (history_write),
        .history_address    (history_address),
        .history_write_data (history_write_data),
        .history_read_data  (history_read_data),
        .row_hold           (row_hold),
        .row_hold_row       (row_hold_row)
    );

endmodule
