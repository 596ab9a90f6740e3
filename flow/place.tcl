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

# Place the spare cells
# From release 1.2 the clusters are fixed before global placement, with
# their own ties.
if {$release in {1.2 1.4 1.5 2.0}} { source flow/spares.tcl }

# Placement settings
# The density leaves room for the clock tree, hold buffers and the scan chain
# wiring that follow, and routability-driven placement eases the mouths of
# the memory channels. At 0.62 the notch bank, which has the most pins per
# area, packed tightly enough to overflow the strap columns in revision A.
# Revision B's utilization lies above 0.55, so it keeps its own.
set density 0.55

global_placement -timing_driven -routability_driven -density $density

# Move the read-data capture flops to the memory pins
source flow/capture_flops.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl


# Put a buffer on every port
# Each port then meets one buffer and no logic, as sign-off asks. Clock
# ports keep the root of their tree, and ports held by case analysis are
# left as they are.
buffer_ports -inputs -outputs

# Keep a fifth of each slew and load limit in hand
# Routed wires come out longer than the placement's estimate, and one repair
# buffer of revision B loaded 310 fF against its 300 fF limit after extraction.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize, then hold the capture cells while wire length is improved
# The improvement pulls a capture flop towards the logic that it feeds, up to
# 55 um from its pin, so the cells are fixed for that step alone.
detailed_placement
foreach inst $capture_cells { $inst setPlacementStatus FIRM }
improve_placement
foreach inst $capture_cells { $inst setPlacementStatus PLACED }
check_placement -verbose

# Share the ties between nearby loads
# From release 1.2 the ties are shared once the loads stand where they will
# stay, and legalized with the capture cells held.
if {$release in {1.2 1.4 1.5 2.0}} {
    source flow/share_ties.tcl
    foreach inst $capture_cells { $inst setPlacementStatus FIRM }
    detailed_placement
    foreach inst $capture_cells { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Check the capture flops after legalization
# Each read-data pin must still reach its flop through the enable gates
# alone, and every cell of that path must stand within the bound of the pin.
# The bound is the 15 um keep-out, three rows and the sideways spread of the
# flops, and 45 um of wire adds less than 10 fF to a read-data pin.
set capture_bound 45.0
set capture_worst 0.0
set capture_far 0
foreach macro [all_macros] {
    set pins [read_data_pins $macro]
    if {![llength $pins]} continue
    set flop_worst 0.0
    set cell_worst 0.0
    foreach pin $pins {
        set path [capture_path $pin]
        set name [$macro getName]/[[$pin getMTerm] getName]
        if {![llength $path]} { error "capture: $name reaches no capture flop after legalization" }
        foreach inst $path {
            if {[is_buffer $inst]} { error "capture: $name is buffered by [$inst getName]" }
        }
        lassign [center [$pin getBBox]] pin_x pin_y
        foreach inst $path {
            lassign [center [$inst getBBox]] x y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set cell_worst [expr {max($cell_worst, $distance)}]
            if {$distance > $capture_bound} {
                puts [format "capture: %s (%s) is %.1f um from %s" [$inst getName] \
                    [[$inst getMaster] getName] $distance $name]
                incr capture_far
            }
        }
        set flop_worst [expr {max($flop_worst, $distance)}]
    }
    set capture_worst [expr {max($capture_worst, $flop_worst)}]
    puts [format "capture: %-14s %3d flops, farthest flop %5.1f um and farthest path cell %5.1f um from its pin" \
        [$macro getName] [llength $pins] $flop_worst $cell_worst]
}
if {$capture_far} { error "capture: $capture_far cells of read-data paths lie over $capture_bound um from their pins" }
puts [format "capture: every read-data flop within %.1f um of its pin (bound %.0f um)" $capture_worst $capture_bound]

# Check the shared ties after legalization
# Each drives at most the fanout limit and stands within the bound of every
# load.
if {$release in {1.2 1.4 1.5 2.0}} {
    set tie_far 0
    set tie_worst 0.0
    set tie_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
        incr tie_count
        set box [$inst getBBox]
        set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set output [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set pins [expr {[llength [$net getITerms]] - 1}]
        if {$pins > $tie_fanout} {
            puts "ties: [$inst getName] drives $pins pins"
            incr tie_far
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [pin_place $iterm] x y
            set distance [um [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
            set tie_worst [expr {max($tie_worst, $distance)}]
            if {$distance > $tie_bound} {
                puts [format "ties: %s is %.1f um from %s/%s" [$inst getName] $distance \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                incr tie_far
            }
        }
    }
    if {$tie_far} { error "ties: $tie_far ties over the fanout limit or loads beyond $tie_bound um" }
    puts [format "ties: %d ties, each within %d pins and %.1f um of its loads (bound %.0f um)" \
        $tie_count $tie_fanout $tie_worst $tie_bound]
}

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
# This route only measures overflow and is not kept. It runs with the
# routing stage's layer capacities, so that the two overflows compare.
set_layer_adjustments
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
if {$release in {1.2 1.4 1.5 2.0}} {
    set spare_area 0.0
    set spares 0
    set ties 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu_area}]
            incr spares
        } elseif {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
            incr ties
        }
    }
    dict set metrics spare_cells $spares
    dict set metrics spare_area_um2 [format %.0f $spare_area]
    dict set metrics ties $ties
}
set out [open $layout_dir/3_place.metrics w]
dict for {key value} $metrics {
    puts $out "$key $value"
    puts [format "place: %-16s %s" $key $value]
}
close $out
