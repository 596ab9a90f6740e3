# Repair on the routed layout

source flow/settings.tcl
source flow/corners.tcl
source flow/memory_lead.tcl
source tools/routed_repair.tcl
load_corners 5_route
load_clocked_constraints
if {$release in {1.2 1.4 1.5 2.0}} { set_max_transition $flow_max_transition [current_design] }
use_lef_cut_resistance

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -droute_end_iter 64]

# Time the routed layout on extracted wires
# The parasitics are read back from SPEF, as the later stages read them.
extract_parasitics {*}$extract_args
write_spef $layout_dir/5_2_eco_before.spef
read_corner_spef $layout_dir/5_2_eco_before.spef
set before [report_corners 5_2_eco_before]
set figures [dict create stage route_eco]
set figures [dict merge $figures [report_clock_arrivals $layout_dir/5_2_eco_before_clock.rpt]]
dict for {key value} $before { dict set figures before_$key $value }

# Read extracted wires back from SPEF
proc extract_again {name} {
    extract_parasitics {*}$::extract_args
    write_spef $::layout_dir/$name.spef
    read_corner_spef $::layout_dir/$name.spef
}

# Measure the memory lead on the extracted wires
proc routed_lead {} {
    set registers [arrival_spread [register_clock_pins core_clk] core_clk slow]
    set memories [arrival_spread [register_clock_pins core_clk memories] core_clk slow]
    list [expr {[lindex $registers 1] - [lindex $memories 1]}] [expr {[lindex $registers 2] - [lindex $registers 0]}]
}

# Route the given nets again
proc reroute_nets {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
}

# Even out the register tree
# Routing leaves the far branches early, because the upper levels of the tree
# route on Metal4 and Metal5 against the tree builder's own estimate, so the
# register clock pins are balanced again on the extracted wires. The memory
# clock pins lead the registers by design and would count as skew, so they
# leave their branch for the balance and join it again after.
set memory_pins {}
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "CLOCK" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend memory_pins [list $iterm $net]
        $iterm disconnect
    }
}
timed clock_balance {
    balance_routed_clock_tree $register_skew_limit $route_args $extract_args
}
set memory_nets [dict create]
foreach pair $memory_pins {
    lassign $pair iterm net
    $iterm connect $net
    dict set memory_nets $net 1
}

# Route the memory clock nets to their pins again
# The balance routed them while the pins stood apart.
timed memory_reroute { reroute_nets [dict keys $memory_nets] }
extract_again 5_2_eco_balanced
lassign [routed_lead] lead spread
puts [format "eco: register spread %.3f ns, memories lead by %.3f ns at the slow corner" $spread $lead]

# Bring the memory lead back near its aim
# The balance moves the register mean, and with it the lead. One cell of the
# delay chain is removed or swapped for a delay cell of the same width, the
# one that brings the lead nearest the aim, and only its nets are routed
# again. A removed cell takes away its own delay, read from the timing.
set lead_aim 0.90
set lead_band {0.85 0.95}
if {[info exists routed_lead_band]} {
    set lead_band $routed_lead_band
    set lead_aim [expr {([lindex $lead_band 0] + [lindex $lead_band 1]) / 2}]
}
set same_width {
    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_4}
    {sg13g2_dlygate4sd3_1}
    {sg13g2_buf_2}
    {sg13g2_buf_8}
}
if {$lead < [lindex $lead_band 0] || $lead > [lindex $lead_band 1]} {
    set chain [lsort [lmap inst [$block getInsts] {
        expr {[string match register_clock_delay* [$inst getName]] || [string match memory_clock_delay* [$inst getName]] \
            ? $inst : [continue]}
    }]]
    set best [list [expr {abs($lead - $lead_aim)}] none {} $lead]
    foreach inst $chain {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set delay [expr {[clock_arrival [get_pins $name/X] core_clk slow] - [clock_arrival [get_pins $name/A] core_clk slow]}]
        set trial [expr {[string match memory_* $name] ? $lead + $delay : $lead - $delay}]
        puts [format "eco: removing %s (%s) would give %.3f ns" $name $master $trial]
        if {abs($trial - $lead_aim) < [lindex $best 0]} { set best [list [expr {abs($trial - $lead_aim)}] remove $inst $trial] }
        foreach group $same_width {
            if {$master ni $group} continue
            foreach other $group {
                if {$other eq $master} continue
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $other]
                set trial [lindex [routed_lead] 0]
                $inst swapMaster [[ord::get_db] findMaster $master]
                $inst setDoNotTouch 1
                puts [format "eco: %s as %s would give %.3f ns" $name $other $trial]
                if {abs($trial - $lead_aim) < [lindex $best 0]} { set best [list [expr {abs($trial - $lead_aim)}] $other $inst $trial] }
            }
        }
    }

    # Try a delay cell on the memory branch as well
    # From release 1.4 the gates can leave the lead above the band with no
    # chain cell that brings it down.
    set port_net [clock_source_net]
    set tried_memory_side [expr {$release in {1.4 1.5 2.0} && $lead > [lindex $lead_band 1]}]
    if {$tried_memory_side} {
        foreach cell $delay_cells {
            set inst [add_memory_delay_cell $cell]
            set trial [lindex [routed_lead] 0]
            remove_delay_cell $inst
            puts [format "eco: adding %s on the memory branch would give %.3f ns" $cell $trial]
            if {abs($trial - $lead_aim) < [lindex $best 0]} { set best [list [expr {abs($trial - $lead_aim)}] add $cell $trial] }
        }
    }
    # Try a delay cell on the register side as well
    # From release 2.0 the tree can leave the lead below the band with no
    # chain cell to take out, and then only the register tree can move.
    set tried_register_side [expr {$release eq "2.0" && $lead < [lindex $lead_band 0]}]
    if {$tried_register_side} {
        foreach cell $delay_cells {
            set inst [add_delay_cell $cell]
            set trial [lindex [routed_lead] 0]
            remove_delay_cell $inst
            puts [format "eco: adding %s before the register tree would give %.3f ns" $cell $trial]
            if {abs($trial - $lead_aim) < [lindex $best 0]} { set best [list [expr {abs($trial - $lead_aim)}] delay $cell $trial] }
        }
    }
    lassign $best - change inst trial
    foreach cell $chain { $cell setDoNotTouch 0 }
    if {$change eq "delay"} {
        set cell $inst
        set inst [add_delay_cell $cell]
        set locked {}
        foreach other [$block getInsts] {
            if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
                $other setPlacementStatus LOCKED
                lappend locked $other
            }
        }
        detailed_placement
        foreach other $locked { $other setPlacementStatus PLACED }
        lappend chain $inst
        timed lead_reroute { reroute_nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] }
        puts [format "eco: %s added before the register tree, lead expected at %.3f ns" $cell $trial]
    } elseif {$change eq "add"} {
        set cell $inst
        set inst [add_memory_delay_cell $cell]
        set locked {}
        foreach other [$block getInsts] {
            if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
                $other setPlacementStatus LOCKED
                lappend locked $other
            }
        }
        detailed_placement
        foreach other $locked { $other setPlacementStatus PLACED }
        lappend chain $inst
        timed lead_reroute { reroute_nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] }
        puts [format "eco: %s added on the memory branch, lead expected at %.3f ns" $cell $trial]
    } elseif {$tried_memory_side || $tried_register_side} {
        # The trials took the port net's wires away
        timed lead_reroute { reroute_nets [list $port_net] }
    }
    [$block findInst memory_clock_root] setDoNotTouch 1
    if {$change eq "remove"} {
        set name [$inst getName]
        set input [[$inst findITerm A] getNet]
        remove_delay_cell $inst
        set chain [lsearch -all -inline -not -exact $chain $inst]
        timed lead_reroute { reroute_nets [list $input] }
        puts [format "eco: %s removed, lead expected at %.3f ns" $name $trial]
    } elseif {$change ni {none add delay}} {
        $inst swapMaster [[ord::get_db] findMaster $change]
        timed lead_reroute { reroute_nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] }
        puts [format "eco: %s swapped for %s, lead expected at %.3f ns" [$inst getName] $change $trial]
    }
    foreach cell $chain { $cell setDoNotTouch 1 }
    extract_again 5_2_eco_lead
    lassign [routed_lead] lead spread
    puts [format "eco: register spread %.3f ns, memories lead by %.3f ns at the slow corner" $spread $lead]
}

# Repair setup and hold on extracted wires
# Long nets come out slower than their global routes, so paths that met at
# global route can miss here. The margins are those of the earlier stages.
timed routed_repair {
    repair_routed_paths $routed_setup_margin $routed_hold_margin $route_args $extract_args
}
global_connect

# Check the wires and the antennas
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/5_2_eco_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

save_stage 5_2_eco

# Time the repaired layout
extract_parasitics {*}$extract_args
write_spef $layout_dir/5_2_eco.spef
read_corner_spef $layout_dir/5_2_eco.spef
set figures [dict merge $figures [dict create router_violations $violations antenna_violations $antennas]]
set figures [dict merge $figures [cell_figures] [report_corners 5_2_eco]]
set figures [dict merge $figures [report_clock_arrivals $layout_dir/5_2_eco_clock.rpt]]
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
write_metrics 5_2_eco $figures

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations routing violations and $antennas antenna violations left"
}
