module spc_booth_encoder #(
    parameter int WIDTH  = 12,
    parameter bit NEGATE = 1'b0
) (
    input  logic [WIDTH-1:0]   value,
    output logic [WIDTH/2-1:0] one,
    output logic [WIDTH/2-1:0] two,
    output logic [WIDTH/2-1:0] negative
);

    logic [WIDTH:0] extended;

    assign extended = {value, 1'b0};

    // radix-4 digits, NEGATE flips every digit so the product comes out negated
    for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
        logic high;
        logic middle;
        logic low;

        assign high = extended[2*digit+2];
        assign middle = extended[2*digit+1];
        assign low = extended[2*digit];
        assign one[digit] = middle ^ low;
        assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
        assign negative[digit] = high ^ NEGATE;
    end

endmodule
