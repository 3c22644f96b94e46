module formal_clock (
    input  clk,
    output first_step
);

    (* gclk *) reg step;
    reg clk_last;
    reg started = 1'b0;

    // clk toggles at every step, so that each second step is a rising edge
    always @(posedge step) begin
        clk_last <= clk;
        started <= 1'b1;
    end

    always @* begin
        if (started)
            assume (clk != clk_last);
    end

    assign first_step = !started;

endmodule
