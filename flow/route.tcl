# Routing

source flow/settings.tcl
source flow/corners.tcl
load_corners 4_cts
load_clocked_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Global routing capacity by layer
# Metal2 keeps the most room in hand for pin access in the rows and Metal3 the
# next most. The memories' obstructions close Metal1 to Metal4 over them, so
# only Metal5 crosses a memory.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and read the overflow
# The router stops with an error if it can't remove the overflow.
proc route_globally {label} {
    timed $label {
        tee -variable log [list global_route -verbose \
            -congestion_report_file $::layout_dir/5_route_congestion.rpt]
    }
    set overflow NA
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
    return $overflow
}

set overflow [route_globally global_route]
puts "route: global route overflow $overflow"

# Repair limits and timing on the global routes
estimate_parasitics -global_routing
timed global_design_repair { repair_design -slew_margin 10 -cap_margin 10 }
set global [report_corners 5_route_global]
set hold_margin 0.1
if {[dict get $global slow_worst_setup_ns] < 0 || [dict get $global fast_worst_setup_ns] < 0} {
    timed global_setup_repair { repair_timing -setup }
}
timed global_hold_repair { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_connect

set overflow [route_globally global_reroute]
estimate_parasitics -global_routing
set repaired [report_corners 5_route_repaired]

# Protect gate inputs against antenna charge
# Diodes go in on the global routes, and the detailed router cures what they
# leave with metal jumpers.
set diode_cell sg13g2_antennanp
timed antenna_repair { repair_antennas $diode_cell -ratio_margin 30 }
detailed_placement
check_placement -verbose
global_connect
set global_antennas [check_antennas]

# Route in detail
# The iteration limit stops a route that does not converge, and the stage
# then fails on the violations it leaves.
set drc_report $layout_dir/5_route_drc.rpt
timed detailed_route {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/5_route_antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# Write the checkpoint before extraction, which drops the router's patches
save_stage 5_route

# Time the routed design on extracted wires
timed extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $layout_dir/5_route.spef
read_spef $layout_dir/5_route.spef
set routed [report_corners 5_route]

set figures [dict create stage route overflow $overflow router_violations $violations \
    antenna_violations $antennas global_antenna_violations $global_antennas]
set figures [dict merge $figures [cell_figures] $routed]
set figures [dict merge $figures [report_clock_arrivals $layout_dir/5_route_clock.rpt]]
dict for {key value} $global { dict set figures global_$key $value }
dict for {key value} $repaired { dict set figures repaired_$key $value }
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
write_metrics 5_route $figures

if {$violations > 0} {
    error "route: $violations routing violations left, see $drc_report"
}
