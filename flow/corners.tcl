# Timing corners and reports

source tools/timing_reports.tcl

# Fast views of the cells and memories
# The kit characterizes its memories at -55 C and its cells at -40 C, and
# sign-off pairs them the same way.
set fast_libs [list [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
    lappend fast_libs [kit_view lib ${master}_fast_1p32V_m55C.lib]
}
set corners {slow fast}

# Read the views at both corners and a checkpoint
proc load_corners {name} {
    define_corners {*}$::corners
    foreach lef $::lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $::layout_dir/$name.odb
}

# Read the constraints of a design with its clock tree
# The port budgets then count from the mean arrival at the registers.
proc load_clocked_constraints {} {
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
}

# Find the memory clock pins, the memory pins on a net of the given clock port
proc memory_clock_pins {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach inst [all_macros] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] eq $net} { lappend pins $iterm }
        }
    }
    return $pins
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean of the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

# Least, mean and largest arrival over a list of pins
proc arrival_spread {pins clock corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]
}

# Clock pins of a clock's registers, or of its memories
proc register_clock_pins {clock {kind registers}} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins -edge_triggered]] {
        set memory [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}]
        if {$memory == ($kind eq "memories")} { lappend pins $pin }
    }
    return $pins
}

# Registers on paths to and from the ports

proc port_register_clock_pins {clock} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_property $port name] in {scan_en scan_mode}} continue
        lappend inputs $port
    }
    set cells [dict create]
    foreach cell [get_fanout -from $inputs -flat -only_cells] { dict set cells [get_full_name $cell] 1 }
    foreach cell [get_fanin -to [all_outputs] -flat -only_cells] { dict set cells [get_full_name $cell] 1 }
    set pins {}
    foreach pin [register_clock_pins $clock] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
    }
    return $pins
}

# Report insertion delay and skew at the registers, the port registers and
# the memory clock pins, per clock and corner, into a file and a dict
proc report_clock_arrivals {file} {
    set out [open $file w]
    set figures [dict create]
    puts $out [format "%-9s %-6s %-15s %6s %8s %8s %8s %8s" \
        clock corner group pins first_ns mean_ns last_ns skew_ns]
    foreach clock [lmap c [all_clocks] { get_name $c }] {
        set registers [register_clock_pins $clock]
        set ports [port_register_clock_pins $clock]
        set memories [register_clock_pins $clock memories]
        foreach corner $::corners {
            set means {}
            foreach {group pins} [list registers $registers port_registers $ports memories $memories] {
                if {![llength $pins]} continue
                set spread [arrival_spread $pins $clock $corner]
                if {![llength $spread]} continue
                lassign $spread first mean last count
                dict set means $group $mean
                puts $out [format "%-9s %-6s %-15s %6d %8.3f %8.3f %8.3f %8.3f" \
                    $clock $corner $group $count $first $mean $last [expr {$last - $first}]]
                dict set figures ${clock}_${corner}_${group}_mean_ns [format %.3f $mean]
                dict set figures ${clock}_${corner}_${group}_skew_ns [format %.3f [expr {$last - $first}]]
            }
            if {[dict exists $means port_registers]} {
                set register_mean [dict get $means registers]
                set spread [arrival_spread $ports $clock $corner]
                set off [expr {max([lindex $spread 2] - $register_mean, $register_mean - [lindex $spread 0])}]
                puts $out [format "%-9s %-6s port registers lie within %.3f ns of the register mean" $clock $corner $off]
                dict set figures ${clock}_${corner}_port_register_offset_ns [format %.3f $off]
            }
            if {[dict exists $means memories]} {
                set offset [expr {[dict get $means registers] - [dict get $means memories]}]
                puts $out [format "%-9s %-6s memories are clocked %.3f ns before the register mean" $clock $corner $offset]
                dict set figures ${clock}_${corner}_memory_offset_ns [format %.3f $offset]
            }
        }
    }
    close $out
    return $figures
}

# Report setup and hold by corner, the worst paths into files, and return
# the figures as a dict
proc report_corners {stage} {
    set figures [dict create]
    foreach corner $::corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        dict set figures ${corner}_worst_setup_ns [format %.3f $setup]
        dict set figures ${corner}_tns_ns [format %.3f $tns]
        dict set figures ${corner}_worst_hold_ns [format %.3f $hold]
        report_checks {*}[at_corner $corner] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $::layout_dir/${stage}_${corner}_setup.rpt
        report_checks {*}[at_corner $corner] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $::layout_dir/${stage}_${corner}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::layout_dir/${stage}_limits.rpt
    dict set figures wns_ns [format %.3f [expr {min(0.0, [dict get $figures slow_worst_setup_ns], [dict get $figures fast_worst_setup_ns])}]]
    dict set figures worst_hold_ns [format %.3f [expr {min([dict get $figures slow_worst_hold_ns], [dict get $figures fast_worst_hold_ns])}]]
    return $figures
}

# Write a stage's figures, one per line, and print them
proc write_metrics {stage figures} {
    set out [open $::layout_dir/$stage.metrics w]
    dict for {key value} $figures {
        puts $out "$key $value"
        puts [format "%s: %-40s %s" $stage $key $value]
    }
    close $out
}

# Count the cells of the design and their area, memories apart
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
    set core [$block getCoreArea]
    set core_area [expr {[$core getDX] * double([$core getDY]) / $dbu_area}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    set spare_area 0.0
    set spares 0
    set ties 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu_area}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        } elseif {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
            incr ties
        }
    }
    set figures [dict create cells $cells cell_area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]]
    if {$::release in {1.2 1.4 1.5 2.0}} {
        dict set figures spare_cells $spares
        dict set figures spare_area_um2 [format %.0f $spare_area]
        dict set figures ties $ties
        dict set figures utilization_less_spares_pct \
            [format %.1f [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]
    }
    return $figures
}

# Time a step and print its wall time
proc timed {label script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "time: %-28s %8.1f s" $label $seconds]
    dict set ::step_seconds $label $seconds
}

# Read a nominal SPEF for the timing corners
# From release 1.2 the slow corner takes 12% more capacitance and the fast
# corner 12% less, as sign-off reads this kit's one extraction model.
proc read_corner_spef {nominal} {
    if {$::release ni {1.2 1.4 1.5 2.0}} {
        read_spef $nominal
        return
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [file rootname $nominal]_$corner.spef
        set in [open $nominal]
        set out [open $file w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $file
    }
}
