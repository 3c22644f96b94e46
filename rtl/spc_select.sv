module spc_select #(
    parameter int COUNT = 4,
    parameter int WIDTH = 8
) (
    input  logic [COUNT*WIDTH-1:0] values,
    input  logic [1:0]             index,
    output logic [WIDTH-1:0]       selected
);

    // and-or select, an index beyond COUNT gives zero
    always_comb begin
        selected = '0;
        for (int entry = 0; entry < COUNT; entry++) begin
            if (index == 2'(entry)) begin
                selected = selected | values[entry*WIDTH +: WIDTH];
            end
        end
    end

endmodule
