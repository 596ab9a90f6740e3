// Netlist dump of a bench run

module workload_dump;

    string vcd_file;

    // Dump the block's own nets, not the cells' insides.
    initial begin
        if ($value$plusargs("vcd=%s", vcd_file)) begin
            $dumpfile(vcd_file);
            $dumpvars(1, nbis_tb.dut);
        end
    end

endmodule
