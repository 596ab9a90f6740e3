# Spare-cell trial on the routed layout

source flow/settings.tcl
source flow/corners.tcl
load_corners trial_start
load_clocked_constraints
use_lef_cut_resistance

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_layer_adjustments
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set trial_case $::env(TRIAL_CASE)
if {$trial_case ni {nearest far}} { error "trial: case is nearest or far, not $trial_case" }
set start_time [clock milliseconds]
puts "trial: $variant, $trial_case cluster, on $layout_dir/trial_start.odb"

# Trial bounds
# The register must keep at least a nanosecond of setup at the slow corner,
# so that the trial shows what the change costs and not a failure. The far
# cluster lies within the floorplan's bound.
set trial_min_slack 1.0
if {[info exists ::env(TRIAL_MIN_SLACK)]} { set trial_min_slack $::env(TRIAL_MIN_SLACK) }
set trial_far_low 250.0
set trial_far_high $spare_bound
set trial_fanout_limit $tie_fanout

# Remember every cell and where it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Time the layout as it stands
timed start_extraction { extract_parasitics {*}$extract_args }
write_spef $layout_dir/trial_start.spef
read_spef $layout_dir/trial_start.spef
set before [report_corners trial_before]
puts "trial: before the change, slow setup [dict get $before slow_worst_setup_ns] ns, fast hold [dict get $before fast_worst_hold_ns] ns"

# Find the clusters and their centres
set cluster_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)$} [$inst getName] -> prefix kind]} {
        dict set cluster_cells $prefix $kind $inst
    }
}
set cluster_centres [dict create]
dict for {prefix cells} $cluster_cells {
    foreach kind {mux2 flop high tie0 tie1} {
        if {![dict exists $cells $kind]} { error "trial: cluster $prefix has no $kind cell" }
    }
    set boxes [lmap inst [dict values $cells] { $inst getBBox }]
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set cluster_centres $prefix [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
if {![dict size $cluster_centres]} { error "trial: the layout has no spare clusters" }
puts "trial: [dict size $cluster_centres] spare clusters"

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance from a cell to each cluster, nearest first, in um
proc cluster_distances {inst} {
    lassign [inst_centre $inst] x y
    set distances {}
    dict for {prefix centre} $::cluster_centres {
        lassign $centre cluster_x cluster_y
        lappend distances [list $prefix [um [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]]]
    }
    lsort -real -index 1 $distances
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Choose the register
# The candidates are core_clk registers of the logic whose worst path
# starts at another core_clk register and reaches D through logic, taken
# from the least slack upwards. The D net must have room for one more load
# under the fanout limit, and a cluster must lie within the far band.
set register {}
set paths [find_timing_paths -path_delay max {*}[at_corner slow] -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_min $trial_min_slack -slack_max [expr {$trial_min_slack + 2.0}]]
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    if {[get_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    if {[get_name [get_property $path startpoint_clock]] ne "core_clk"} continue
    set end_iterm [sta::sta_to_db_pin $end_pin]
    set start_iterm [sta::sta_to_db_pin $start_pin]
    if {$end_iterm eq "NULL" || $start_iterm eq "NULL"} continue
    if {[[$end_iterm getMTerm] getName] ne "D"} continue
    set end_inst [$end_iterm getInst]
    set start_inst [$start_iterm getInst]
    if {[string match spare_* [$end_inst getName]] || [string match spare_* [$start_inst getName]]} continue
    if {$start_inst eq $end_inst} continue
    if {![[$end_inst getMaster] isSequential] || [[$end_inst getMaster] isBlock]} continue
    if {![[$start_inst getMaster] isSequential] || [[$start_inst getMaster] isBlock]} continue
    set d_net [$end_iterm getNet]
    if {$d_net eq "NULL"} continue
    set driver [net_driver $d_net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} continue
    if {[load_count $d_net] + 1 > $trial_fanout_limit} continue
    set distances [cluster_distances $end_inst]
    set far {}
    foreach entry $distances {
        lassign $entry prefix distance
        if {$distance >= $trial_far_low && $distance <= $trial_far_high} { set far $entry }
    }
    if {![llength $far]} continue
    set register [dict create inst $end_inst start $start_inst d_net $d_net driver $driver \
        slack [get_property $path slack] nearest [lindex $distances 0] far $far]
    break
}
if {![llength $register]} {
    error "trial: no core_clk register with at least $trial_min_slack ns of setup and a cluster within $trial_far_low to $trial_far_high um"
}
set register_inst [dict get $register inst]
set register_name [$register_inst getName]
set d_net [dict get $register d_net]
set d_net_name [$d_net getName]
lassign [dict get $register $trial_case] cluster distance
puts [format "trial: register %s, from %s through %s, slow setup %.3f ns" $register_name \
    [[dict get $register start] getName] [[dict get $register driver] getName] [dict get $register slack]]
puts [format "trial: nearest cluster %s at %.1f um, far cluster %s at %.1f um" \
    {*}[dict get $register nearest] {*}[dict get $register far]]
puts [format "trial: this case takes %s at %.1f um" $cluster $distance]

# Name the pins of the change
set register_d [$register_inst findITerm D]
set mux [dict get $cluster_cells $cluster mux2]
set flop [dict get $cluster_cells $cluster flop]
set high [dict get $cluster_cells $cluster high]
set mux_name [$mux getName]
set flop_name [$flop getName]
set register_pin "$register_name/D"
set flop_pin "$flop_name/D"

# Measure one end at one corner
proc end_slack {pin corner delay args} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay {*}[at_corner $corner] {*}$args]
    if {![llength $paths]} { return untimed }
    format %.3f [get_property [lindex $paths 0] slack]
}

proc report_ends {stage pins} {
    set out [open $::layout_dir/${stage}_paths.rpt w]
    foreach pin $pins {
        foreach {corner delay} {slow max fast min} {
            if {![llength [find_timing_paths -to [get_pins $pin] -path_delay $delay {*}[at_corner $corner]]]} {
                puts $out "$pin: no $delay path at the $corner corner\n"
                continue
            }
            with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $delay \
                {*}[at_corner $corner] -fields {fanout capacitance slew} -digits 3]
            puts $out $text
        }
    }
    close $out
}

set figures [dict create stage spare_trial case $trial_case register $register_name cluster $cluster \
    distance_um [format %.1f $distance] d_net $d_net_name]
dict set figures register_setup_before_ns [end_slack $register_pin slow max]
dict set figures register_hold_before_ns [end_slack $register_pin fast min]
dict set figures flop_setup_before_ns [end_slack $flop_pin slow max]
dict set figures flop_hold_before_ns [end_slack $flop_pin fast min]
report_ends trial_before [list $register_pin $flop_pin]
set d_wire [$d_net getWire]
dict set figures d_net_wire_before_um [expr {$d_wire eq "NULL" ? 0 : [format %.1f [um [$d_wire getLength]]]}]
puts "trial: before, $register_pin setup [dict get $figures register_setup_before_ns] ns, hold [dict get $figures register_hold_before_ns] ns, $flop_pin [dict get $figures flop_setup_before_ns]"

# Open the incremental route
timed incremental_start { global_route -start_incremental }

# Rewire through the spares
# The spare cells and their ties are dont_touch, which odb also applies to
# connections, so the hold is lifted for the edit and set again after it.
set tie_low [[[dict get $cluster_cells $cluster tie0] findITerm L_LO] getNet]
set tie_other [[[dict get $cluster_cells $cluster tie1] findITerm L_LO] getNet]
set held [list $mux $flop $high $tie_low $tie_other]
foreach object $held { $object setDoNotTouch 0 }

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set mux_output [odb::dbNet_create $block ${cluster}_mux2_x]
set flop_output [odb::dbNet_create $block ${cluster}_flop_q]
set high_output [odb::dbNet_create $block ${cluster}_high_hi]
if {$mux_output eq "NULL" || $flop_output eq "NULL" || $high_output eq "NULL"} {
    error "trial: the nets of $cluster exist already"
}
move_pin [$mux findITerm A0] $d_net
move_pin [$flop findITerm D] $d_net
move_pin [$mux findITerm X] $mux_output
move_pin $register_d $mux_output
move_pin [$flop findITerm Q] $flop_output
move_pin [$mux findITerm A1] $flop_output
move_pin [$high findITerm L_HI] $high_output
move_pin [$flop findITerm RESET_B] $high_output
foreach object $held { $object setDoNotTouch 1 }
set touched [list $d_net $mux_output $flop_output $high_output $tie_low $tie_other]
puts "trial: $register_pin now on $mux_name/X, $d_net_name on $mux_name/A0 and $flop_pin, $flop_name/Q on $mux_name/A1"

# Check that the select stays on its tie
if {[[$mux findITerm S] getNet] ne $tie_other} { error "trial: $mux_name/S left its tie" }

# Route the touched nets again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
timed incremental_route { global_route -end_incremental }
timed detailed_route {
    detailed_route -output_drc $layout_dir/spare_trial_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/spare_trial_antenna.rpt]

# Check every wire of the changed layout
set drc_report $layout_dir/spare_trial_check_drc.rpt
file delete -force $drc_report
timed drc_check { drt::check_drc -output_file $drc_report }
if {![file exists $drc_report]} { error "trial: the wiring check wrote no report" }
set in [open $drc_report]
set text [read $in]
close $in
set wiring_faults [regexp -all -line {^\s*violation type} $text]
if {[string length [string trim $text]] && !$wiring_faults} { error "trial: unparsed wiring check report $drc_report" }
puts "trial: $violations routing violations, $wiring_faults in the wiring check, $antennas antenna violations"

# Check that no cell was added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend changed "$name resized" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed "$name moved" }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "trial: the change is not metal-only: [join [lrange $changed 0 9] {, }]"
}
puts "trial: metal-only, [dict size $start_cells] cells with their masters, places and orientations"

write_db $layout_dir/spare_trial.odb

# Time the changed layout
timed extraction { extract_parasitics {*}$extract_args }
write_spef $layout_dir/spare_trial.spef
read_spef $layout_dir/spare_trial.spef
set after [report_corners trial_after]
dict set figures register_setup_after_ns [end_slack $register_pin slow max -through [get_pins $mux_name/X]]
dict set figures register_hold_after_ns [end_slack $register_pin fast min -through [get_pins $mux_name/X]]
dict set figures flop_setup_after_ns [end_slack $flop_pin slow max]
dict set figures flop_hold_after_ns [end_slack $flop_pin fast min]
report_ends trial_after [list $register_pin $flop_pin]
foreach {key net} [list d_net_wire_after_um $d_net mux_output_wire_um $mux_output flop_output_wire_um $flop_output \
        high_output_wire_um $high_output] {
    set wire [$net getWire]
    dict set figures $key [expr {$wire eq "NULL" ? 0 : [format %.1f [um [$wire getLength]]]}]
}
dict set figures router_violations $violations
dict set figures wiring_check_violations $wiring_faults
dict set figures antenna_violations $antennas
foreach key {slow_worst_setup_ns fast_worst_setup_ns slow_worst_hold_ns fast_worst_hold_ns} {
    dict set figures before_$key [dict get $before $key]
    dict set figures after_$key [dict get $after $key]
}

# Compare the limit reports
# The layout already breaks some limits (the memories' read-data pins carry
# a capacitance limit of zero), so only violators that the change adds count.
proc limit_violators {stage} {
    set file $::layout_dir/${stage}_limits.rpt
    if {![file exists $file]} { error "trial: no limit report $file" }
    set in [open $file]
    set check ""
    set found {}
    foreach line [split [read $in] \n] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} { set check $kind }
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            if {$check eq ""} { error "trial: unparsed line in $file: $line" }
            lappend found "$check $pin"
        }
    }
    close $in
    return $found
}
set violators_before [limit_violators trial_before]
set violators_after [limit_violators trial_after]
set new_violators {}
foreach entry $violators_after {
    if {$entry ni $violators_before} { lappend new_violators $entry }
}
foreach kind {slew capacitance fanout} {
    dict set figures ${kind}_violators_before [llength [lsearch -all $violators_before "$kind *"]]
    dict set figures ${kind}_violators_after [llength [lsearch -all $violators_after "$kind *"]]
}
dict set figures new_limit_violators [llength $new_violators]
foreach entry $new_violators { puts "trial: new limit violator: $entry" }

dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
dict set figures run_s [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]]
write_metrics spare_trial $figures

# Judge the case
# A figure that could not be measured fails the case, as a miss does.
set faults {}
if {$violations != 0} { lappend faults "$violations routing violations" }
if {$wiring_faults != 0} { lappend faults "$wiring_faults violations in the wiring check" }
if {$antennas != 0} { lappend faults "$antennas antenna violations" }
if {[llength $new_violators]} { lappend faults "[llength $new_violators] new limit violators" }
foreach {key label} [list \
    register_setup_after_ns "setup at $register_pin" \
    flop_setup_after_ns "setup at $flop_pin" \
    register_hold_after_ns "hold at $register_pin" \
    flop_hold_after_ns "hold at $flop_pin" \
    after_fast_worst_hold_ns "fast hold of the design"] {
    set value [dict get $figures $key]
    if {![string is double -strict $value]} {
        lappend faults "$label not timed"
    } elseif {$value < 0} {
        lappend faults "$label $value ns"
    }
}
puts [format "trial: %s, %.1f um, register setup %s -> %s ns, flop setup %s ns, hold %s and %s ns" $cluster $distance \
    [dict get $figures register_setup_before_ns] [dict get $figures register_setup_after_ns] \
    [dict get $figures flop_setup_after_ns] [dict get $figures register_hold_after_ns] [dict get $figures flop_hold_after_ns]]
if {[llength $faults]} {
    puts "trial: $trial_case FAIL ([join $faults {, }])"
    error "trial: $trial_case case failed"
}
puts "trial: $trial_case PASS"
