# Release 1.8, revision A

include = ["signoff/nbis.limits.toml", "signoff/nbis_r18.toml"]

[vars]
variant = "reva"

# Goals, set from the plan before the layout of record

# The die must be release 1.3's, because the layout is a drop-in.
[[goal]]
figure = "die_area_um2"
min = 2323200
max = 2323200

# Power on the workload at most release 1.4's goal
# Release 1.8 adds a few registers to release 1.4's netlist, so the gating's
# saving must stay.
[[goal]]
figure = "power_mw"
max = 50.7

# Clock network power at most release 1.4's goal, with the gates' own clock
# pins. The double-spaced rule on the upper levels is paid for from it.
[[goal]]
figure = "clock_power_mw"
max = 8.0

# Setup slack at the slow corner in func of at least 0.2 ns, so that a later
# metal-only change through the spares has room
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

# Register clock skew within the plan's 0.10 ns budget, the goal that
# release 1.4 missed
[[goal]]
figure = "clock_skew_ns"
max = 0.10

# Static drop at most release 1.3's
[[goal]]
figure = "ir_drop_pct"
max = 0.3753
