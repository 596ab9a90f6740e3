# Detailed routing

source flow/settings.tcl
source flow/corners.tcl
load_corners 5_1_grt
load_clocked_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Route in detail along the guides of the global route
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
# From release 1.5 every cut layer takes the technology LEF's resistance
# here too, and the corners take their scaled capacitance, so that the
# routed figures read as the repair stage's and sign-off's.
if {$release in {1.5 2.0}} { use_lef_cut_resistance }
timed extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $layout_dir/5_route.spef
if {$release in {1.5 2.0}} {
    read_corner_spef $layout_dir/5_route.spef
} else {
    read_spef $layout_dir/5_route.spef
}
set routed [report_corners 5_route]

# Carry the global route's figures into the stage's own
set figures [dict create stage route]
set global_figures [open $layout_dir/5_1_grt.metrics]
foreach line [split [string trim [read $global_figures]] \n] {
    lassign $line key value
    if {$key ni {stage cells cell_area_um2 utilization_pct}} { dict set figures $key $value }
}
close $global_figures
set figures [dict merge $figures [dict create router_violations $violations antenna_violations $antennas]]
set figures [dict merge $figures [cell_figures] $routed]
set figures [dict merge $figures [report_clock_arrivals $layout_dir/5_route_clock.rpt]]
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
write_metrics 5_route $figures

if {$violations > 0} {
    error "route: $violations routing violations left, see $drc_report"
}
