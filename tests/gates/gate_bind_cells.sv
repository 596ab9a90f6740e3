// Monitors on every clock gate cell of a netlist

bind sg13g2_slgcp_1 gate_monitor u_gate_monitor (
    .clock       (CLK),
    .enable      (GATE),
    .test_enable (SCE),
    .gated_clock (GCLK),
    .running     (nbis_tb.core_rst_n & nbis_tb.fab_rst_n)
);
