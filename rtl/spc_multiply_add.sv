module spc_multiply_add #(
    parameter int               TERMS              = 1,
    parameter int               MULTIPLICAND_WIDTH = 16,
    parameter int               MULTIPLIER_WIDTH   = 16,
    parameter int               WIDTH              = 32,
    parameter logic [WIDTH-1:0] OFFSET             = '0
) (
    input  logic [TERMS*MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [TERMS*MULTIPLIER_WIDTH-1:0]   multiplier,
    input  logic [TERMS-1:0]                    negate,
    input  logic [WIDTH-1:0]                    addend,
    output logic [WIDTH-1:0]                    sum,
    output logic [WIDTH-1:0]                    carry
);

    localparam int DIGITS = MULTIPLIER_WIDTH / 2;
    localparam int ROWS = TERMS * DIGITS + 3;

    // Every booth row carries 2^MULTIPLICAND_WIDTH at its own weight, so the constant row takes
    // those offsets back. Both operands are signed and the multiplier width is even; an
    // unsigned operand is passed with a zero bit on top.
    function automatic logic [WIDTH-1:0] constant_row();
        logic [WIDTH-1:0] total;
        total = OFFSET;
        for (int term = 0; term < TERMS; term++) begin
            for (int digit = 0; digit < DIGITS; digit++) begin
                total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
            end
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] CONSTANT = constant_row();

    logic [TERMS*DIGITS*WIDTH-1:0] product_rows;
    logic [TERMS-1:0]              last_negative;
    logic [WIDTH-1:0]              negative_row;
    logic [1:0]                    negative_count;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
        logic [DIGITS-1:0] one;
        logic [DIGITS-1:0] two;
        logic [DIGITS-1:0] digit_negative;

        spc_booth_encoder #(.WIDTH(MULTIPLIER_WIDTH), .NEGATE(1'b0)) u_encoder (
            .value    (multiplier[term*MULTIPLIER_WIDTH +: MULTIPLIER_WIDTH]),
            .one      (one),
            .two      (two),
            .negative (digit_negative)
        );

        // flipping every digit sign negates the product
        spc_booth_rows #(.WIDTH(MULTIPLICAND_WIDTH), .DIGITS(DIGITS), .ROW_WIDTH(WIDTH)) u_rows (
            .multiplicand  (multiplicand[term*MULTIPLICAND_WIDTH +: MULTIPLICAND_WIDTH]),
            .one           (one),
            .two           (two),
            .negative      (digit_negative ^ {DIGITS{negate[term]}}),
            .rows          (product_rows[term*DIGITS*WIDTH +: DIGITS*WIDTH]),
            .last_negative (last_negative[term])
        );
    end

    // the last digit's negation bits, at most three terms
    always_comb begin
        negative_count = 2'd0;
        for (int term = 0; term < TERMS; term++) begin
            negative_count = negative_count + 2'(last_negative[term]);
        end
    end

    assign negative_row = WIDTH'(negative_count) << (2 * DIGITS - 2);

    spc_compressor #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compressor (
        .rows  ({addend, negative_row, CONSTANT, product_rows}),
        .sum   (sum),
        .carry (carry)
    );

endmodule
