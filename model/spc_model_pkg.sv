// verilator lint_off DECLFILENAME
package spc_model_pkg;

    class spc_model;

        int spur_count;

        bit          out_valid;
        bit          out_sync;
        logic [31:0] out_data;

        function new(int spurs = 3);
            spur_count = spurs;
            out_valid = 0;
            out_sync = 0;
            out_data = '0;
        endfunction

        function void clock(bit rst_n, bit in_valid, bit in_sync, logic [31:0] in_data);
        endfunction

        function bit axi_write(int unsigned address, logic [31:0] data, logic [3:0] strobe);
            return 0;
        endfunction

        function bit axi_read(int unsigned address, output logic [31:0] data);
            data = '0;
            return 0;
        endfunction

        function void arm();
        endfunction

        function void axi_reset();
        endfunction

        function int unsigned frame_count();
            return 0;
        endfunction

        function longint unsigned last_switch_edge();
            return 0;
        endfunction

        function longint unsigned edge_count();
            return 0;
        endfunction

        function longint unsigned last_dump_edge();
            return 0;
        endfunction

        function logic [23:0] applied_gain(int spur);
            return '0;
        endfunction

    endclass

endpackage
