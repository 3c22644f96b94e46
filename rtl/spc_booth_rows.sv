module spc_booth_rows #(
    parameter int WIDTH     = 12,
    parameter int DIGITS    = 6,
    parameter int ROW_WIDTH = 25
) (
    input  logic [WIDTH-1:0]            multiplicand,
    input  logic [DIGITS-1:0]           one,
    input  logic [DIGITS-1:0]           two,
    input  logic [DIGITS-1:0]           negative,
    output logic [DIGITS*ROW_WIDTH-1:0] rows,
    output logic                        last_negative
);

    logic [WIDTH:0] single;
    logic [WIDTH:0] double;

    assign single = {multiplicand[WIDTH-1], multiplicand};
    assign double = {multiplicand, 1'b0};
    assign last_negative = negative[DIGITS-1];

    // Each row holds its partial product plus 2^WIDTH, with the sign bit inverted, so that
    // no row needs sign extension. The sum of these offsets is a constant that the caller adds.
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
        logic [WIDTH:0]     selected;
        logic [WIDTH:0]     signed_product;
        logic [WIDTH:0]     offset_product;
        logic [ROW_WIDTH-1:0] row;

        assign selected = ({(WIDTH+1){one[digit]}} & single) | ({(WIDTH+1){two[digit]}} & double);
        assign signed_product = selected ^ {(WIDTH+1){negative[digit]}};
        assign offset_product = {~signed_product[WIDTH], signed_product[WIDTH-1:0]};

        // the previous row's negation bit sits in the free bits below this row
        if (digit == 0) begin : g_first
            assign row = ROW_WIDTH'(offset_product);
        end else begin : g_next
            assign row = ROW_WIDTH'({offset_product, 1'b0, negative[digit-1]}) << (2 * digit - 2);
        end

        assign rows[digit*ROW_WIDTH +: ROW_WIDTH] = row;
    end

endmodule
