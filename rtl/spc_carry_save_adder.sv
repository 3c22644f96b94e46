module spc_carry_save_adder #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] first,
    input  logic [WIDTH-1:0] second,
    input  logic [WIDTH-1:0] third,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] low_first;
    logic [WIDTH-2:0] low_second;
    logic [WIDTH-2:0] low_third;
    logic [WIDTH-2:0] majority;

    assign sum = first ^ second ^ third;

    assign low_first = first[WIDTH-2:0];
    assign low_second = second[WIDTH-2:0];
    assign low_third = third[WIDTH-2:0];
    assign majority = (low_first & low_second) | (low_first & low_third) | (low_second & low_third);

    // the carry out of the top bit is dropped, every sum here is modulo 2^WIDTH
    assign carry = {majority, 1'b0};

endmodule
