module spc_mix_product (
    input  logic [15:0] sample0,
    input  logic [15:0] sample1,
    input  logic [17:0] digits0,
    input  logic [17:0] digits1,
    output logic [28:0] sum,
    output logic [28:0] carry
);

    logic [6*29-1:0] rows0;
    logic [6*29-1:0] rows1;
    logic            last_negative0;
    logic            last_negative1;
    logic [28:0]     last_row;

    spc_booth_rows #(.WIDTH(16), .DIGITS(6), .ROW_WIDTH(29)) u_rows0 (
        .multiplicand  (sample0),
        .one           (digits0[5:0]),
        .two           (digits0[11:6]),
        .negative      (digits0[17:12]),
        .rows          (rows0),
        .last_negative (last_negative0)
    );

    spc_booth_rows #(.WIDTH(16), .DIGITS(6), .ROW_WIDTH(29)) u_rows1 (
        .multiplicand  (sample1),
        .one           (digits1[5:0]),
        .two           (digits1[11:6]),
        .negative      (digits1[17:12]),
        .rows          (rows1),
        .last_negative (last_negative1)
    );

    assign last_row = {17'd0, last_negative0 & last_negative1, last_negative0 ^ last_negative1, 10'd0};

    spc_compressor #(.ROWS(13), .WIDTH(29)) u_compressor (
        .rows  ({last_row, rows1, rows0}),
        .sum   (sum),
        .carry (carry)
    );

endmodule
