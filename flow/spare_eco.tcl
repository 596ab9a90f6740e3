# Metal-only change through the spare cells

source flow/settings.tcl
source flow/corners.tcl
source tools/spare_route.tcl
set step $::env(STEP)

# Keep every new wire on Metal2 to Metal4
# Pins are reached on Metal1. Via4 and the layers above it, the power grid
# among them, must stay as release 1.2 drew them. The global route of the
# touched nets alone takes these layers, and the detailed route follows its
# guides.
set eco_layers Metal2-Metal4

# Rewire the spares and give the touched nets new guides
if {$step eq "rewire"} {
    load_corners 6_0_start
    load_clocked_constraints
    use_lef_cut_resistance
    set block [ord::get_db_block]
    set_routing_layers -signal $eco_layers
    set_layer_adjustments

    # Record every cell as release 1.2 placed it
    set out [open $layout_dir/6_0_cells.txt w]
    foreach inst [$block getInsts] {
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    close $out

    set touched [dict create]
    proc touch {net} {
        if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
    }

    proc spare_net {name} {
        if {[$::block findNet $name] ne "NULL"} { error "spare eco: net $name exists already" }
        touch [odb::dbNet_create $::block $name]
    }

    # Move one pin onto a net
    # A spare input leaves its cluster's tie net, which is routed again
    # without it.
    proc spare_rewire {cell pin net_name} {
        set inst [$::block findInst $cell]
        if {$inst eq "NULL"} { error "spare eco: no cell $cell" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spare eco: $cell has no pin $pin" }
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { error "spare eco: no net $net_name" }
        set old [$iterm getNet]

        # Lift dont_touch for the edit alone
        # Spares, shared ties and their nets are held dont_touch, so that no
        # repair removes or resizes them, and they stay held afterwards.
        set held {}
        foreach object [list $inst $net $old] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
        foreach object $held { $object setDoNotTouch 1 }
        puts "spare eco: $cell/$pin to $net_name"
    }

    timed incremental_start { global_route -start_incremental }
    source $::env(PATCH)
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    timed incremental_route { global_route -end_incremental }

    # Give the design its own layers back
    # The router routes anew every net with wire above the design's top
    # layer, so the top must stay at Metal5 for the detailed route.
    set_routing_layers -signal $signal_layers

    set out [open $layout_dir/6_1_touched.txt w]
    foreach name [lsort [dict keys $touched]] { puts $out $name }
    close $out
    puts "spare eco: [dict size $touched] nets touched"
    save_stage 6_1_rewire
}

# Route the touched nets
# Antennas are checked, not cured, because a cure may add a diode cell.
if {$step eq "route"} {
    load_corners 6_1_rewire
    load_clocked_constraints
    use_lef_cut_resistance
    set_routing_layers -signal $signal_layers

    # Hold the touched nets to Metal2 to Metal4
    # The detailed router may leave its guides; with only the design's
    # layers it took Metal5 and Via4 for the longer count and decode nets.
    # Its own top layer can't serve, since every net with wire above it is
    # then routed anew, so the touched nets get their layers alone.
    set block [ord::get_db_block]
    set in [open $layout_dir/6_1_touched.txt]
    set touched_nets {}
    foreach name [split [string trim [read $in]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "spare eco: no touched net $name" }
        lappend touched_nets [get_nets -quiet $name]
    }
    close $in
    hold_nets_to_layers $eco_layers $touched_nets
    timed detailed_route {
        detailed_route -output_drc $layout_dir/6_2_route_drc.rpt -droute_end_iter 64 {*}$antenna_repair_off -verbose 1
    }
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $layout_dir/6_2_route_antenna.rpt]
    puts "spare eco: $violations routing violations, $antennas antenna violations"
    save_stage 6_2_route
    if {$violations > 0 || $antennas > 0} { error "spare eco: routing left violations" }
}

# Time the change and write the final views
if {$step eq "final"} {
    load_corners 6_2_route
    load_clocked_constraints
    use_lef_cut_resistance
    set block [ord::get_db_block]

    # Hold every cell to release 1.2's
    set start_cells [dict create]
    set in [open $layout_dir/6_0_cells.txt]
    while {[gets $in line] >= 0} { dict set start_cells [lindex $line 0] [lrange $line 1 end] }
    close $in
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {![dict exists $start_cells $name]} {
            puts "spare eco: added $name"
            incr changed
        } elseif {[dict get $start_cells $name] ne $now} {
            puts "spare eco: changed $name: [dict get $start_cells $name] to $now"
            incr changed
        }
        dict unset start_cells $name
    }
    foreach name [dict keys $start_cells] {
        puts "spare eco: removed $name"
        incr changed
    }
    if {$changed} { error "spare eco: $changed cells differ from release 1.2" }

    save_stage final
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    write_verilog -remove_cells $fill_cells $layout_dir/final.v
    write_verilog -include_pwr_gnd $layout_dir/final_physical.v

    # Extract the routed wires and time the final design
    timed extraction {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    write_spef $layout_dir/final.spef
    read_corner_spef $layout_dir/final.spef

    set figures [dict create stage final]
    set figures [dict merge $figures [cell_figures] [report_corners final]]
    set figures [dict merge $figures [report_clock_arrivals $layout_dir/final_clock.rpt]]

    # Report the paths through the new logic at both corners
    set new_pins {}
    set in [open $::env(USED)]
    set used [read $in]
    close $in
    foreach line [split [string trim $used] "\n"] {
        if {[string match "#*" $line]} continue
        lassign [split $line "\t"] cell pin net
        if {$pin in {Y X}} { lappend new_pins $cell/$pin }
    }
    foreach corner $corners {
        foreach {kind delay} {setup max hold min} {
            set worst {}
            foreach pin $new_pins {
                set path [find_timing_paths -through [get_pins $pin] -path_delay $delay {*}[at_corner $corner]]
                if {![llength $path]} { error "spare eco: no $kind path through $pin at $corner" }
                set slack [get_property [lindex $path 0] slack]
                if {![llength $worst] || $slack < $worst} { set worst $slack }
            }
            dict set figures new_logic_${corner}_${kind}_ns [format %.3f $worst]
        }
        report_checks {*}[at_corner $corner] -path_delay max -through [get_pins [lindex $new_pins end]] \
            -fields {fanout capacitance slew} -digits 3 > $layout_dir/final_new_${corner}_setup.rpt
        report_checks {*}[at_corner $corner] -path_delay min -through [get_pins [lindex $new_pins end]] \
            -fields {fanout capacitance slew} -digits 3 > $layout_dir/final_new_${corner}_hold.rpt
    }
    dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
    write_metrics final $figures
}
