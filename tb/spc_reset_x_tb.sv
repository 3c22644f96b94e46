`timescale 1ns/1ps

module spc_reset_x_tb;

    logic        clk;
    logic        rst_n;
    logic        smp_i_valid;
    logic        smp_i_sync;
    logic [31:0] smp_i_data;
    logic        smp_o_valid;
    logic        smp_o_sync;
    logic [31:0] smp_o_data;
    logic        aclk;
    logic        aresetn;
    logic [15:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    integer      edge_number;
    integer      failures;
    logic        checking;

    spc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp_i_valid   (smp_i_valid),
        .smp_i_sync    (smp_i_sync),
        .smp_i_data    (smp_i_data),
        .smp_o_valid   (smp_o_valid),
        .smp_o_sync    (smp_o_sync),
        .smp_o_data    (smp_o_data),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clk at 889 ps, aclk at twice that with rising edges aligned
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        edge_number = -1;
        forever begin
            #0.444;
            clk = 1'b1;
            aclk = ~aclk;
            edge_number = edge_number + 1;
            #0.445;
            clk = 1'b0;
        end
    end

    // every control output known at every edge once both resets have acted
    always @(negedge clk) begin
        // a reduction is unknown when any bit is, where Icarus gets $isunknown of a concatenation wrong
        if (checking && (^{smp_o_valid, smp_o_sync, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                s_axi_rvalid, scan_out}) === 1'bx) begin
            if (failures < 10)
                $display("reset_x: FAIL after edge %0d: smp_o_valid %b smp_o_sync %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                    edge_number, smp_o_valid, smp_o_sync, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                    s_axi_rvalid, scan_out);
            failures = failures + 1;
        end
    end

    task automatic wait_aclk;
        begin
            @(negedge clk);
            while (edge_number % 2 != 0)
                @(negedge clk);
        end
    endtask

    task automatic axi_write(input [15:0] address, input [31:0] data);
        integer waited;
        begin
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            waited = 0;
            wait_aclk();
            while (s_axi_awready !== 1'b1 && waited < 50) begin
                wait_aclk();
                waited = waited + 1;
            end
            wait_aclk();
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b1;
            while (s_axi_bvalid !== 1'b1 && waited < 100) begin
                wait_aclk();
                waited = waited + 1;
            end
            wait_aclk();
            s_axi_bready = 1'b0;
        end
    endtask

    task automatic axi_read(input [15:0] address);
        integer waited;
        begin
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            waited = 0;
            wait_aclk();
            while (s_axi_arready !== 1'b1 && waited < 50) begin
                wait_aclk();
                waited = waited + 1;
            end
            wait_aclk();
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b1;
            while (s_axi_rvalid !== 1'b1 && waited < 100) begin
                wait_aclk();
                waited = waited + 1;
            end
            wait_aclk();
            s_axi_rready = 1'b0;
        end
    endtask

    initial begin
        failures = 0;
        checking = 1'b0;
        smp_i_valid = 1'b0;
        smp_i_sync = 1'b0;
        smp_i_data = 32'd0;
        s_axi_awaddr = 16'd0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 16'd0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;

        // both resets at their minimum length, rst_n two clk edges and aresetn one aclk edge
        rst_n = 1'b0;
        aresetn = 1'b0;
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        checking = 1'b1;

        // idle, then pairs and register and memory accesses
        repeat (16) @(negedge clk);
        smp_i_valid = 1'b1;
        smp_i_data = 32'h0123_FEDC;
        repeat (8) @(negedge clk);
        smp_i_sync = 1'b1;
        @(negedge clk);
        smp_i_sync = 1'b0;
        axi_read(16'h0000);
        axi_write(16'h0004, 32'h0000_0101);
        axi_read(16'h4000);
        axi_read(16'h8000);
        axi_write(16'h0008, 32'h0000_0101);
        repeat (16) @(negedge clk);
        smp_i_sync = 1'b1;
        @(negedge clk);
        smp_i_sync = 1'b0;
        repeat (120) @(negedge clk);

        if (failures == 0)
            $display("reset_x: PASS, control outputs known in %0d edges after both resets", edge_number - 1);
        else
            $display("reset_x: FAIL, %0d edges with an unknown control output", failures);
        $finish;
    end

endmodule
