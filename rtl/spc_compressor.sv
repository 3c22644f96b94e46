module spc_compressor #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:0]      carry
);

    localparam int GROUPS = ROWS / 3;
    localparam int REST = ROWS - 3 * GROUPS;
    localparam int NEXT_ROWS = 2 * GROUPS + REST;

    if (ROWS <= 2) begin : g_last
        assign sum = rows[WIDTH-1:0];
        assign carry = ROWS == 2 ? rows[ROWS*WIDTH-1 -: WIDTH] : '0;
    end else begin : g_level
        logic [NEXT_ROWS*WIDTH-1:0] next_rows;

        // one level of 3:2 counters, left-over rows pass to the next level
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            spc_carry_save_adder #(.WIDTH(WIDTH)) u_adder (
                .first  (rows[(3*group)*WIDTH +: WIDTH]),
                .second (rows[(3*group+1)*WIDTH +: WIDTH]),
                .third  (rows[(3*group+2)*WIDTH +: WIDTH]),
                .sum    (next_rows[(2*group)*WIDTH +: WIDTH]),
                .carry  (next_rows[(2*group+1)*WIDTH +: WIDTH])
            );
        end

        for (genvar row = 0; row < REST; row++) begin : g_rest
            assign next_rows[(2*GROUPS+row)*WIDTH +: WIDTH] = rows[(3*GROUPS+row)*WIDTH +: WIDTH];
        end

        spc_compressor #(.ROWS(NEXT_ROWS), .WIDTH(WIDTH)) u_next (
            .rows  (next_rows),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
