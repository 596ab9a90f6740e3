# Fault case of the new-path report: the functional constraints with
# ahb_hrdata[7] due 12.5 ns outside the block, which no path can meet
source constraints/func.sdc
set_output_delay -clock fab_clk -max 12.5 [get_ports {ahb_hrdata[7]}]
