# Power grid

source flow/settings.tcl
load_stage 2_3_scan

set block [ord::get_db_block]

# Join every supply pin to its net
# The memories' array supply VDDARRAY! runs at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps
# They are sized for 100 mA on each rail, about 1.5 times the estimate of
# 70 mW at 1.2 V (14 memory ports at 38 pJ an access and 32,000 cells at
# 124.8 MHz). Over the 2.35 mm2 core that is 0.043 uA/um2, and the drops are:
#   Metal1 rails, 0.44 um at 0.31 ohm/um, 302.4 um between straps: 0.8 mV
#   TopMetal1 straps, 4 um at 0.005 ohm/um, 100.8 um between straps: 0.05 mV
#   via stacks of four cuts, about 21 ohm for 100 uA at a rail crossing: 2 mV
# Every term is far below the 36 mV of 3%, so the pitches are set by the
# memories (two straps of each net over every memory) and by the routing
# tracks that the via stacks take, not by the drop. Each strap column costs
# horizontal tracks on Metal3 and Metal5 at every rail, so TopMetal1 runs at
# twice the pitch that the first grid had, and its offset keeps the straps
# about 75 um either side of the notch bank's densest column (x 1,240 um).
set rail_width 0.44
set top1_width 4.0
set top1_pitch 302.4
if {[info exists strap_pitch]} { set top1_pitch $strap_pitch }
set top2_width 4.0
set top2_pitch 100.8

# Build the core grid
# Rails on Metal1 meet TopMetal1 straps through via stacks, and those meet the
# TopMetal2 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset 105.6
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset 20.0

# Add a VDD strap inside each core edge
# From release 1.2 the rows at both ends then lie within half a strap pitch
# of a VDD strap, as they already do of a VSS strap.
if {$release in {1.2 1.4 1.5 2.0}} {
    set core_width [um [[$block getCoreArea] getDX]]
    foreach offset [list $edge_strap_inset [expr {$core_width - $edge_strap_inset}]] {
        add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
            -offset $offset -nets VDD -number_of_straps 1
    }
}

# Keep the rail via stacks four cuts wide
# A stack as wide as the strap closes 10 of the 15 Metal2 and Metal4 tracks
# in the routing column under it at every rail, and global routing overflowed
# in those columns. Four cuts close 4.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the memory grid
# Each memory has its supplies as upright Metal4 stripes along its width, with
# VDD! only in the 39 to 47 um next to the pin edge. Metal5 straps at a 30 um
# pitch cross every stripe, so each supply, VDD! included, meets at least one
# strap of its net, and they join the TopMetal1 straps above. At about 8 mA a
# memory, a 2 um strap carries well under its 4 mA limit.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin is on its net and on the grid
set unjoined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            incr unjoined
        }
    }
}
if {$unjoined} { error "grid: $unjoined supply pins are not joined" }
file delete -force $layout_dir/2_4_pdn_vdd.rpt $layout_dir/2_4_pdn_vss.rpt
check_power_grid -net VDD -floorplanning -error_file $layout_dir/2_4_pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $layout_dir/2_4_pdn_vss.rpt
puts "grid: every supply pin on its net, VDD and VSS connected"

save_stage 2_4_pdn
