# Global routing

source flow/settings.tcl
source flow/corners.tcl
load_corners 4_cts
load_clocked_constraints
if {$release in {1.2 1.4 1.5 2.0}} { set_max_transition $flow_max_transition [current_design] }

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_layer_adjustments

# Route globally and read the overflow
proc route_globally {label} {
    timed $label {
        tee -variable log [list global_route -verbose \
            -congestion_report_file $::layout_dir/5_1_grt_congestion.rpt]
    }
    set overflow NA
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
    return $overflow
}

set first_overflow [route_globally global_route]
puts "route: global route overflow $first_overflow"

# Balance the register tree on the global routes
# From release 2.0 routing grows the tree stage's spread of about 0.08 ns to
# 0.13 ns already on the global routes, and the routed balance could take
# none of it back, so the tree is balanced here first and routed globally
# again. The memory clock pins leave their branch for the balance, as in the
# routed stage.
if {[info exists balance_at_global_route] && $balance_at_global_route} {
    source tools/routed_repair.tcl
    estimate_parasitics -global_routing
    set memory_pins {}
    foreach inst [all_macros] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] ne "CLOCK" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            lappend memory_pins [list $iterm $net]
            $iterm disconnect
        }
    }
    timed global_clock_balance { balance_clock_tree_estimate $register_skew_limit }
    foreach pair $memory_pins {
        lassign $pair iterm net
        $iterm connect $net
    }
    detailed_placement
    check_placement -verbose
    global_connect
    set first_overflow [route_globally global_balance_route]
    puts "route: global route overflow after the balance $first_overflow"
}

# Repair limits and timing on the global routes
estimate_parasitics -global_routing
timed global_design_repair { repair_design -slew_margin 10 -cap_margin 10 }
set global [report_corners 5_1_grt_global]
set hold_margin 0.1
if {[dict get $global slow_worst_setup_ns] < 0 || [dict get $global fast_worst_setup_ns] < 0} {
    timed global_setup_repair { repair_timing -setup }
}
timed global_hold_repair { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_connect

# Recover area on paths above the setup margin, then repair hold again
# From release 1.2 the spare slack at the slow corner above the margin goes to
# smaller cells and fewer buffers. The margin keeps sign-off's slack above
# 0.2 ns, since sign-off has read up to 0.13 ns below the global routes.
if {$release in {1.2 1.4 1.5 2.0}} {
    set recovered [dict get [cell_figures] cell_area_um2]

    # Hold the hold cells and the drivers of memory inputs
    # Sizing them down would take hold margin from the memory inputs, whose
    # hold times come close to 1 ns, and sharpen nothing.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        set keep [regexp {^hold\d+$} [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {$keep || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} { set keep 1 }
            }
        }
        if {$keep} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "route: [llength $held] hold cells and memory input drivers held through area recovery"
    timed area_recovery { repair_timing -recover_power 100 -setup_margin $recovery_margin }
    foreach inst $held { $inst setDoNotTouch 0 }
    timed recovery_hold_repair {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $recovery_margin
    }
    detailed_placement
    check_placement -verbose
    global_connect
    set recovered [expr {$recovered - [dict get [cell_figures] cell_area_um2]}]
    puts "route: area recovery took $recovered um2 off the cells"
}


set overflow [route_globally global_reroute]
puts "route: global route overflow after repair $overflow"
estimate_parasitics -global_routing
set repaired [report_corners 5_1_grt_repaired]

# Protect gate inputs against antenna charge
# Diodes go in on the global routes, and the detailed router cures what they
# leave with metal jumpers.
set diode_cell sg13g2_antennanp
timed antenna_repair { repair_antennas $diode_cell -ratio_margin 30 }
detailed_placement
check_placement -verbose
global_connect
set global_antennas [check_antennas]

# Write the checkpoint with its routing guides
save_stage 5_1_grt

set figures [dict create stage grt first_overflow $first_overflow overflow $overflow \
    global_antenna_violations $global_antennas]
set figures [dict merge $figures [cell_figures]]
if {$release in {1.2 1.4 1.5 2.0}} { dict set figures recovered_area_um2 $recovered }
dict for {key value} $global { dict set figures global_$key $value }
dict for {key value} $repaired { dict set figures repaired_$key $value }
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
write_metrics 5_1_grt $figures
