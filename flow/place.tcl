# Placement

source flow/settings.tcl
load_stage 2_4_pdn
load_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Check the constraints before any timing step
# Every endpoint must be timed and every register clocked by one clock, or the
# later steps would optimize against an incomplete picture. Ports without a
# delay are only reported here, since an asynchronous input carries a bound
# of its own.
tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks]
set setup_faults [regexp -all -line {^Warning: There (is|are) \d+} $setup_log]
if {$setup_faults} { error "constraints: check_setup reports $setup_faults faults" }
check_setup -verbose -no_input_delay -no_output_delay
puts "constraints: every endpoint timed and every register clocked"

# Give each tie input its own tie cell
# The memories have some 1,700 pins held at a constant, and one shared tie
# net would cross the whole strip.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Placement settings
# The density leaves room for the clock tree, hold buffers and the scan chain
# wiring that follow, and routability-driven placement eases the mouths of
# the memory channels.
set density 0.62

global_placement -timing_driven -routability_driven -density $density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Put a buffer on every port
# Each port then meets one buffer and no logic, as sign-off asks. Clock
# ports keep the root of their tree, and ports held by case analysis are
# left as they are.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# Check the memories and the supplies of the placed cells
check_macros
global_connect
file delete -force $layout_dir/3_place_vdd.rpt $layout_dir/3_place_vss.rpt
check_power_grid -net VDD -error_file $layout_dir/3_place_vdd.rpt
check_power_grid -net VSS -error_file $layout_dir/3_place_vss.rpt

save_stage 3_place
write_verilog $layout_dir/3_place.v

# Measure the placed design
# Utilization is the standard-cell area over the core less the memories.
estimate_parasitics -placement
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
set core_area [expr {[$core getDX] * double([$core getDY]) / $dbu_area}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu_area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $layout_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $layout_dir/3_place_hold.rpt
report_design_area

# Estimate routing congestion
# This route only measures overflow and is not kept.
tee -variable route_log [list global_route -verbose -allow_congestion \
    -congestion_report_file $layout_dir/3_place_congestion.rpt]
set overflow NA
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

set metrics [dict create \
    stage place cells $cells cell_area_um2 [format %.0f $cell_area] \
    core_area_um2 [format %.0f $core_area] macro_area_um2 [format %.0f $macro_area] \
    utilization_pct [format %.1f $utilization] \
    wns_ns [format %.3f [expr {min($wns, 0.0) * 1e9}]] \
    worst_setup_ns [format %.3f [expr {$wns * 1e9}]] \
    tns_ns [format %.3f [expr {$tns * 1e9}]] \
    worst_hold_ns [format %.3f [expr {$hold * 1e9}]] \
    overflow $overflow]
set out [open $layout_dir/3_place.metrics w]
dict for {key value} $metrics {
    puts $out "$key $value"
    puts [format "place: %-16s %s" $key $value]
}
close $out
