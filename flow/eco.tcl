# Functional ECO on a routed database

source flow/settings.tcl
source flow/corners.tcl
load_corners eco_start
load_clocked_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_layer_adjustments

# Remember every cell and where it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the fill out, so the new cells find room in the rows
remove_fillers
timed incremental_start { global_route -start_incremental }

# Apply the patch
# The patch file holds only calls of these procedures. Every net whose pins
# change is kept, so that only those nets are routed again.
set touched [dict create]
set added {}
set added_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc eco_cell {name master x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$::block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $name
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $::block $name
    touch [$::block findNet $name]
    dict set ::added_nets $name 1
}

proc eco_pin {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { error "eco: no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    return $iterm
}

proc eco_connect {cell pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    set iterm [eco_pin $cell $pin]
    if {[$iterm getNet] ne "NULL"} { error "eco: $cell/$pin is connected already" }
    $iterm connect $net
    touch $net
}

proc eco_disconnect {cell pin} {
    set iterm [eco_pin $cell $pin]
    set net [$iterm getNet]
    touch $net
    lappend ::freed $net
    $iterm disconnect
}

set freed {}
source $::env(PATCH)
global_connect
puts "eco: [llength $added] cells added, [dict size $touched] nets touched by the patch"

# Remove the logic that the change leaves without loads
# A cell goes when none of its outputs reaches a pin or port. Antenna
# diodes on such a net go with it.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    return $count
}

set removed {}
set work {}
foreach net $freed { lappend work $net }
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[live_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} { set dead 0 }
        }
        if {!$dead} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            touch $pin_net
            if {![$iterm isOutputSignal]} { lappend inputs $pin_net }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs { lappend work $input }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}

# Drop the nets left with no pins
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched $name; continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "eco: [llength $removed] cells removed, $dropped nets dropped"

# Place the new cells with every other cell locked
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
timed placement { detailed_placement }
foreach inst $unlocked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Repair the new nets alone
# Every cell and net of the start is set dont_touch, so repair can only size
# the new cells and buffer the nets that they drive. The patch's cells are
# sized for the synthesized netlist, where no wire crossed the block.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $added_nets [$net getName]]} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
timed eco_design_repair { repair_design }
timed eco_setup_repair { repair_timing -setup }
timed eco_hold_repair { repair_timing -hold -hold_margin 0.1 }
foreach object $held { $object setDoNotTouch 0 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && $name ni $added} {
        lappend added $name
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
timed repair_placement { detailed_placement }
foreach inst $unlocked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "eco: [llength $added] cells added after repair"

# Count what moved
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
puts "eco: $moved cells moved, $resized resized"

# Route the touched nets again
# Their wires go, and the incremental global route gives them new guides.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
timed incremental_route { global_route -end_incremental }
timed detailed_route {
    detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]

# Repair antennas on the new wires, then route what the diodes touch
set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]
if {$antennas > 0} {
    timed antenna_repair { repair_antennas sg13g2_antennanp -ratio_margin 30 }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    global_connect
    timed antenna_route { detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 }
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]
}
puts "eco: $violations routing violations, $antennas antenna violations"

# Write the routed checkpoint under the routed stage's name, so the
# finishing stage runs on it as it stands
save_stage 5_route
set out [open $layout_dir/eco.rpt w]
puts $out "cells_added [llength $added]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "nets_rerouted $rerouted"
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
foreach name $added { puts $out "added $name" }
foreach name $removed { puts $out "removed $name" }
foreach name [lsort [dict keys $touched]] { puts $out "rerouted $name" }
close $out
puts "eco: figures in $layout_dir/eco.rpt"
if {$violations > 0} { error "eco: $violations routing violations left" }
