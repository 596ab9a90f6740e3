# Narrowband-interference suppressor, release 2.3: the 137.28 MHz speed
# grade of release 1.8, release 1.8's RTL with the speed grade's patch, laid
# out anew with release 2.0's flow settings in both outlines, revisions A and B

name = "nbis-137mhz-r23-$variant"
design = "release_2_3/design.json"

# The equivalence check is against release 2.3's synthesized netlist, and the
# RTL check against release 2.3's RTL.
[files]
synth = "build/release_2_3/synth/nbis.v"
def = "build/release_2_3/layout/$variant/final.def"
gds = "build/release_2_3/layout/$variant/final.gds"

# Release 1.3 as the start
# Either grade drops in for release 1.3 at the chip, so the ports, pin
# shapes, pin order and outline must be those of release 1.3's layout of the
# same revision. Everything inside the core is new.
[frozen]
start = "build/release_1_3/layout/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
vars = { CORE_PERIOD_NS = "7.2843" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports beyond the locked budgets
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF, HRESETn is
# timed like the bus, and the scan ports carry a quarter of the clock period,
# 1.82 ns at 7.2843 ns.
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
input_ns = [0.0, 1.82]
output_ns = [0.0, 1.82]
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
reason = "asserted at once and released through a two-flop reset synchronizer in the core, and sampled on both edges by a two-flop synchronizer without reset in the fabric, so that every fabric flop sees the assertion and the release at fabric edges"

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
