`timescale 1ns/1ps

module spc_scan_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 72;

    logic        clk;
    logic        aclk;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [31:0] smp_o_data;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_bresp;
    logic [1:0]  s_axi_rresp;
    logic        smp_o_valid;
    logic        smp_o_sync;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic        s_axi_rvalid;

    integer length [CHAINS];
    logic   pattern [CHAINS][PATTERN];
    integer matched [CHAINS];
    integer first_miss [CHAINS];
    integer longest;
    integer given;
    integer shifts;
    integer chain;
    integer bit_index;
    logic   expected;

    spc dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .smp_i_valid   (1'b0),
        .smp_i_sync    (1'b0),
        .smp_i_data    (32'd0),
        .smp_o_valid   (smp_o_valid),
        .smp_o_sync    (smp_o_sync),
        .smp_o_data    (smp_o_data),
        .aclk          (aclk),
        .aresetn       (1'b0),
        .s_axi_awaddr  (16'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks shift together, as in the shift mode, where both run at the scan rate.
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
    end

    // The pattern starts with 0011 0101 and goes on from a 16-bit LFSR seeded by the
    // chain number, so that swapped chains and a length off by any amount show.
    initial begin
        logic [15:0] lfsr;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("scan_shift: FAIL, no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] > longest)
                longest = length[chain];
            lfsr = 16'hACE1 ^ 16'(chain * 16'h1111);
            for (bit_index = 0; bit_index < PATTERN; bit_index++) begin
                if (bit_index < 8) begin
                    pattern[chain][bit_index] = 8'b0011_0101 >> (7 - bit_index);
                end else begin
                    pattern[chain][bit_index] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
            matched[chain] = 0;
            first_miss[chain] = -1;
        end

        scan_en = 1'b1;
        scan_in = '0;

        // Before shift n, scan_out shows the bit that went in at shift n - length,
        // inverted when the chain is odd, since every scan flop passes on its QN.
        for (shifts = 0; shifts < longest + PATTERN; shifts++) begin
            for (chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = shifts < PATTERN ? pattern[chain][shifts] : 1'b0;
            end
            #5;
            for (chain = 0; chain < CHAINS; chain++) begin
                bit_index = shifts - length[chain];
                if (bit_index >= 0 && bit_index < PATTERN) begin
                    expected = pattern[chain][bit_index] ^ length[chain][0];
                    if (scan_out[chain] === expected)
                        matched[chain] = matched[chain] + 1;
                    else if (first_miss[chain] < 0)
                        first_miss[chain] = shifts;
                end
            end
            clk = 1'b1;
            aclk = 1'b1;
            #5;
            clk = 1'b0;
            aclk = 1'b0;
        end

        for (chain = 0; chain < CHAINS; chain++) begin
            if (matched[chain] == PATTERN && length[chain][0])
                $display("scan_shift: PASS chain %0d: %0d bits out inverted after %0d shifts", chain, PATTERN, length[chain]);
            else if (matched[chain] == PATTERN)
                $display("scan_shift: PASS chain %0d: %0d bits out after %0d shifts", chain, PATTERN, length[chain]);
            else
                $display("scan_shift: FAIL chain %0d: %0d of %0d bits out after %0d shifts, first miss before shift %0d",
                    chain, matched[chain], PATTERN, length[chain], first_miss[chain]);
        end
        $finish;
    end

endmodule
