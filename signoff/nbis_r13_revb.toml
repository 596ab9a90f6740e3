# Release 1.3, revision B

include = ["signoff/nbis.limits.toml", "signoff/nbis_r13.toml"]

[vars]
variant = "revb"

# Goals, set from the plan and release 1.2's runs before the run

# The die and the placed cells are release 1.2's, since the change only
# rewires three spare cells.
[[goal]]
figure = "die_area_um2"
min = 2183491.2
max = 2183491.2

[[goal]]
figure = "placed_cells"
min = 46260
max = 46260

# No cell added, removed, moved or resized against release 1.2's final DEF
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Setup slack at the slow corner in func of at least 0.2 ns, as in release 1.2
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

# Power on the workload and static IR drop at most release 1.2's, plus what
# the three used spares can add
# Release 1.2 read 57.6315 mW and 0.4019% (run r12_rebuild). The spares' leakage is
# already in it, since they were placed and tied; a NOR2, an inverter and a mux2 that
# switch on writes of CIR_SYMBOLS and on bus reads add well under 0.01 mW on
# the workload, or under 10 uA, whose drop over the grid is far below
# 0.001 points. The bars allow 0.01 mW and 0.001 points of IR drop, rounded up.
[[goal]]
figure = "power_mw"
max = 57.642

[[goal]]
figure = "ir_drop_pct"
max = 0.403
