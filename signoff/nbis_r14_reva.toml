# Release 1.4, revision A

include = ["signoff/nbis.limits.toml", "signoff/nbis_r14.toml"]

[vars]
variant = "reva"

# Goals, set from the plan before the layout run

# The die must be release 1.3's, because the layout is a drop-in.
[[goal]]
figure = "die_area_um2"
min = 2323200
max = 2323200

# Power on the workload at most the plan's estimate
# The plan puts the gated layout at 58.34 mW less 9.7 to 11.8 mW and allows
# 2 mW more than its upper figure, which also lies 8% below release 1.3's
# 58.34 mW (53.67 mW).
[[goal]]
figure = "power_mw"
max = 50.7

# Clock network power at most the plan's upper estimate, with the gates' own
# clock pins
[[goal]]
figure = "clock_power_mw"
max = 8.0

# Setup slack at the slow corner in func of at least 0.2 ns, so that a later
# metal-only change through the spares has room
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

# Register clock skew within the plan's 0.10 ns budget
[[goal]]
figure = "clock_skew_ns"
max = 0.10

# Static drop at most release 1.3's
[[goal]]
figure = "ir_drop_pct"
max = 0.3753
