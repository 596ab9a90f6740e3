# Release 2.3, the 137.28 MHz speed grade, revision A

include = ["signoff/nbis_137mhz.limits.toml", "signoff/nbis_137mhz_r23.toml"]

[vars]
variant = "reva"

# Goals, set from the plan before the layout

# The die must be release 1.3's, because either grade drops in for it.
[[goal]]
figure = "die_area_um2"
min = 2323200
max = 2323200

# Power on the workload at most release 1.5's energy per cycle at the faster
# clock, plus 5% for the registers that the speed grade adds
[[goal]]
figure = "power_mw"
max = 56.2

# Clock network power at most release 1.5's energy per cycle at the faster
# clock, plus 5% for the added registers and the port buffers
[[goal]]
figure = "clock_power_mw"
max = 8.2

# Setup slack at the slow corner in func of at least 0.2 ns, the room for a
# metal-only change through the spares since release 1.2
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

# Register clock skew within the plan's 0.10 ns budget
[[goal]]
figure = "clock_skew_ns"
max = 0.10

# Static drop at most release 1.3's, 0.3753%, scaled by the 10% more current
# of the faster clock
[[goal]]
figure = "ir_drop_pct"
max = 0.413
