# Narrowband-interference suppressor, release 1.1: the CIR saturation flag as
# an ECO on release 1.0, revisions A and B

include = "signoff/nbis.limits.toml"
name = "nbis-eco-$variant"
design = "eco/design.json"

# Each revision's ECO starts from that revision's release 1.0 database.
[vars]
variant = "reva"

[files]
synth = "build/eco/synth/nbis.v"
def = "build/eco/layout/$variant/final.def"
gds = "build/eco/layout/$variant/final.gds"

# Release 1.0 as the start
# Ports, pins, outline, placement and clock tree stay as release 1.0 has
# them. The ten new registers join the clock tree as sinks, and the six gates
# of the old interrupt and read data cones that the change leaves without
# loads are removed. New gates take the prefix eco_ and need no entry.
[frozen]
start = "build/layout/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cir_accum.lane_saturated*",
    "u_cir_accum.evt_saturated*",
    "u_cdc.saturated_pending*",
    "u_cdc.u_status_send.held*112*",
    "u_cdc.f_evt_saturated*",
    "u_regs.cir_saturated*",
    "u_regs.irq_enable_saturated*",
    "u_regs._0640_",
    "u_regs._0641_",
    "u_regs._0642_",
    "u_regs._0643_",
    "u_regs._0644_",
    "u_regs._1063_",
]
reason = "the registers of the saturation flag are new clock sinks, and the change leaves the six gates of the old interrupt and read data cones without loads"

# Goals from the size of the change, set from the patch before the run
# The patch copies 64 gates and 10 registers from the resynthesized netlist
# and adds up to 4 buffers where a reused net is at its fanout limit, so 90
# leaves room for a few antenna diodes.
[[goal]]
figure = "cells_added"
max = 90

# Every start cell is locked while the new cells are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch touches 186 nets in each revision, and the swept gates about ten
# more, so 250 bounds the nets routed again.
[[goal]]
figure = "nets_rerouted"
max = 250

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports beyond the locked budgets
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF, HRESETn is
# timed like the bus, and the scan ports carry a quarter of the clock period.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
optional = true

# Shift mode keeps the functional port delays.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
optional = true

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Bus inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, so HBURST and the SEQ/NONSEQ bit are not needed, and HPROT is not checked"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the reset steady while it shifts"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_cfg_send.req", "u_cdc.u_cfg_receive.ack", "u_cdc.u_status_send.req", "u_cdc.u_status_receive.ack"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_cfg_send.held", "u_cdc.u_status_send.held"]
reason = "held data, loaded only while request and acknowledge are low and captured on the other clock as the synchronized request lands"
