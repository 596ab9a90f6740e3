// Monitors on every clock gate

bind clock_gate gate_monitor u_gate_monitor (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock),
    .running     (nbis_tb.core_rst_n & nbis_tb.fab_rst_n)
);
