module spc_axi_slave (
    input  logic        aclk,
    input  logic        aresetn,
    input  logic        rst_n,

    // the two low address bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        axi_reset,
    output logic        request,
    output logic        request_write,
    output logic [15:2] request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    input  logic        response,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    logic write_ready;
    logic read_ready;
    logic idle;
    logic write_valid;
    logic write_accept;
    logic read_accept;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_arready = read_ready;

    assign idle = !request && !s_axi_bvalid && !s_axi_rvalid && !write_ready && !read_ready;
    assign write_valid = s_axi_awvalid && s_axi_wvalid;
    assign write_accept = write_ready && write_valid;
    assign read_accept = read_ready && s_axi_arvalid;

    // clk logic takes the AXI reset from this flop, because the port itself arrives too late for clk
    always_ff @(posedge aclk) begin
        axi_reset <= !aresetn;
    end

    // Ready is registered and high for one cycle, after the valids were seen. rst_n is
    // sampled here directly, so ready stays low in every aclk cycle that starts in core reset.
    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= idle && rst_n && write_valid;
            read_ready <= idle && rst_n && !write_valid && s_axi_arvalid;
        end
    end

    // request toward clk, held until the response event
    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            request <= 1'b0;
            request_write <= 1'b0;
        end else if (write_accept) begin
            request <= 1'b1;
            request_write <= 1'b1;
        end else if (read_accept) begin
            request <= 1'b1;
            request_write <= 1'b0;
        end else if (response) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_accept) begin
            request_address <= s_axi_awaddr[15:2];
            request_data <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
        end else if (read_accept) begin
            request_address <= s_axi_araddr[15:2];
        end
    end

    // responses
    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= 2'b00;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= 2'b00;
            s_axi_rdata <= '0;
        end else begin
            if (request && response && request_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= {response_error, 1'b0};
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end

            if (request && response && !request_write) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= {response_error, 1'b0};
                s_axi_rdata <= response_data;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
