module spc_window_tap (
    input  logic [6:0]  index,
    output logic [14:0] digits
);

    logic [8:0] tap;

    spc_window_table u_table (
        .index (index),
        .value (tap)
    );

    spc_booth_encoder #(.WIDTH(10), .NEGATE(1'b0)) u_encoder (
        .value    ({1'b0, tap}),
        .one      (digits[4:0]),
        .two      (digits[9:5]),
        .negative (digits[14:10])
    );

endmodule
