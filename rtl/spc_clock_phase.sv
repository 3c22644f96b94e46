module spc_clock_phase (
    input  logic aclk,
    input  logic aresetn,
    input  logic clk,
    output logic aclk_first
);

    logic toggle;
    logic toggle_seen;

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            toggle <= 1'b0;
        end else begin
            toggle <= !toggle;
        end
    end

    // A clk edge that is also an aclk edge still samples the old toggle, so toggle and
    // toggle_seen differ exactly in the first clk cycle of each aclk cycle. aclk_first
    // takes the comparison one cycle ahead and is high in that first cycle. Both flops
    // follow the toggle and need no reset of their own.
    always_ff @(posedge clk) begin
        toggle_seen <= toggle;
        aclk_first <= toggle == toggle_seen;
    end

endmodule
