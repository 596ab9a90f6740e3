# Scan shift mode

# Tester clock on both clock ports, 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.39 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.39 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Hold the test pins in shift
# scan_mode bypasses the reset synchronizers and scan_en selects the chain
# inputs of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan ports at a quarter of the tester period
set scan_core_delay 10.0
set scan_fab_delay 10.0

# The core reset is bounded by the tester period here.
# scan_mode bypasses the reset synchronizers, so core_rst_n reaches the
# handshake logic of both domains through the whole reset tree, and the tester
# changes it only between shift cycles.
set reset_bound 40.0

# The paths between the clocks keep the rated core period in every grade.
set crossing_bound 8.0128

source constraints/ports.sdc
