# Clock tree figures of one corner

set corner $::env(CORNER)
source flow/views.tcl

# Targets
# The memories must be clocked 0.8 to 1.0 ns ahead of the register mean at
# the slow corner and still ahead at the fast one. Port registers keep within
# 3% of the period or 0.5 ns of the mean, whichever is wider, as sign-off
# allows a block with memories.
set offset_low 0.80
set offset_high 1.00
if {[info exists ::env(LEAD_WINDOW)]} { lassign $::env(LEAD_WINDOW) offset_low offset_high }
set port_share 0.03
set port_floor 0.50
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : ""}]

# Read the corner's views and the design
set corner_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_suffix $corner] cells memories
read_liberty [kit_view lib sg13g2_stdcell_$cells.lib]
foreach master $macro_masters { read_liberty [kit_view lib ${master}_$memories.lib] }
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    read_db $::env(DATABASE)
    puts "clock report: $::env(DATABASE) at the $corner corner"
} else {
    read_verilog $::env(NETLIST)
    link_design nbis
    puts "clock report: $::env(NETLIST) at the $corner corner"
}

# Read the parasitics, or estimate them on a design that is not routed
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from placement"
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} { read_spef $spef }

# Take the mean of the early and late rising arrival at a pin
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} { return {} }
    expr {($early + $late) / 2.0}
}

proc arrivals {pins clock} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $clock]
        if {$time ne ""} { dict set times [get_full_name $pin] $time }
    }
    return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Find the cells on paths from the inputs and to the outputs
# Clock ports and pins held by case analysis start no port path.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
}
set port_cells {}
foreach cell [get_fanout -from $inputs -flat -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] { dict set port_cells [get_full_name $cell] 1 }

set passed 0
set failed 0
proc judge {ok label} {
    if {$ok} { incr ::passed } else { incr ::failed }
    puts [format "%-4s %s" [expr {$ok ? "pass" : "FAIL"}] $label]
}

puts [format "\n%-9s %-6s %-15s %6s %8s %8s %8s %8s" clock corner group pins min_ns mean_ns max_ns spread_ns]
set rows {}
set checks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]

    # Sort the clock pins into registers, port registers and memories
    set registers {}
    set port_registers {}
    set memory_pins {}
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins -edge_triggered]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} {
            lappend memory_pins $pin
            continue
        }
        lappend registers $pin
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_registers $pin }
    }

    # Measure each group
    set times [arrivals $registers $name]
    if {![dict size $times]} {
        puts [format "%-9s %-6s no register sees a rising edge" $name $corner]
        continue
    }
    set register_mean [mean [dict values $times]]
    set port_times [dict filter $times script {pin time} { expr {$pin in [lmap p $port_registers { get_full_name $p }]} }]
    set memory_times [arrivals $memory_pins $name]
    foreach {group found} [list registers $times port_registers $port_times memories $memory_times] {
        if {![dict size $found]} continue
        set values [dict values $found]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-9s %-6s %-15s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $group [llength $values] \
            $low [mean $values] $high [expr {$high - $low}]]
    }

    # Hold the register spread to its budget
    # From release 1.2 the register clock pins of each clock must spread over
    # no more than the skew budget at the slow corner, and from release 1.5
    # at every corner, as sign-off reads the skew.
    if {$spread_limit ne "" && ($corner eq "slow" || [info exists ::env(SPREAD_ALL_CORNERS)])} {
        set values [dict values $times]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set label [format "%s %s register spread %.3f ns (at most %.3f)" $name $corner $spread $spread_limit]
        if {[info exists ::env(SPREAD_PENDING)] && $spread > $spread_limit} {
            puts "PENDING $label, with the clock skew goal on the pending list"
        } else {
            lappend checks [list [expr {$spread <= $spread_limit}] $label]
        }
    }

    # Hold the port registers to the mean
    if {[dict size $port_times]} {
        set bound [expr {max($port_share * $period, $port_floor)}]
        set farthest 0.0
        set worst {}
        dict for {pin time} $port_times {
            if {abs($time - $register_mean) > $farthest} {
                set farthest [expr {abs($time - $register_mean)}]
                set worst $pin
            }
        }
        lappend checks [list [expr {$farthest <= $bound}] [format "%s %s port registers within %.3f ns of the mean %.3f ns (at most %.3f), farthest %s" \
            $name $corner $farthest $register_mean $bound $worst]]
    }

    # Hold each memory clock pin to the offset
    dict for {pin time} $memory_times {
        set offset [expr {$register_mean - $time}]
        set label [format "%s %s memory offset %.3f ns at %s" $name $corner $offset $pin]
        switch $corner {
            slow { lappend checks [list [expr {$offset >= $offset_low && $offset <= $offset_high}] "$label (target $offset_low to $offset_high)"] }
            fast { lappend checks [list [expr {$offset > 0.0}] "$label (target above 0)"] }
            default { puts "     $label" }
        }
    }
}

# Report each clock gate
# Each gate's delay, its flops and their arrivals, and the spare flops apart,
# for layouts with clock gates.
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_1" *]
if {[llength $gates]} {
    puts [format "\n%-58s %8s %8s %6s %8s %8s" gate clk_ns gclk_ns flops min_ns max_ns]
    set gated {}
    set spares {}
    foreach gate $gates {
        set gate_name [get_full_name $gate]
        set clock_pin [get_pins $gate_name/CLK]
        set clock_name [get_name [lindex [get_property $clock_pin clocks] 0]]
        set gclk_time [arrival [get_pins $gate_name/GCLK] $clock_name]
        set flops [get_fanout -from [get_pins $gate_name/GCLK] -flat -only_cells -endpoints_only]
        set times {}
        foreach flop $flops {
            set pin [get_pins -quiet [get_full_name $flop]/CLK]
            if {![llength $pin]} continue
            set time [arrival $pin $clock_name]
            if {$time eq ""} continue
            lappend times $time
            if {[string match spare_* $gate_name]} { lappend spares $time } else { lappend gated $time }
        }
        if {![llength $times]} {
            puts [format "%-58s no flop behind the gate" $gate_name]
            continue
        }
        puts [format "%-58s %8.3f %8.3f %6d %8.3f %8.3f" $gate_name [arrival $clock_pin $clock_name] $gclk_time \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach {label values} [list "flops behind functional gates" $gated "spare flops" $spares] {
        if {![llength $values]} continue
        puts [format "%-30s %6d %8.3f %8.3f %8.3f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
            [mean $values] [tcl::mathfunc::max {*}$values]]
    }
}

# Judge the targets
puts ""
foreach check $checks { judge {*}$check }
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
