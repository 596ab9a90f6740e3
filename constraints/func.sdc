# Functional mode

# Core clock, ADC clock divided by 4
# The rated grade runs at 124.8 MHz (8.0128 ns). A speed grade takes its
# period from make through CORE_PERIOD_NS (7.2843 ns at 137.28 MHz), so that
# every grade reads this one file.
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.0128
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock, unrelated to the core clock
create_clock -name fab_clk -period 13.0208 [get_ports fab_clk]
set_clock_uncertainty -setup 0.39 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Hold the test pins in functional operation
# scan_mode is static and scan_en is low outside the tester, so the reset
# synchronizers and the scan multiplexers pass their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports stay timed in this mode, at a quarter of each period.
set scan_core_delay [format %.2f [expr {$core_period / 4}]]
set scan_fab_delay 3.25

# The core reset reaches its synchronizers within one core period.
set reset_bound $core_period

# The crossing unit's paths between the clocks are bound to one core period.
set crossing_bound $core_period

source constraints/ports.sdc
