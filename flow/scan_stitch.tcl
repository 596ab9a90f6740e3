# Scan chain stitching

# Take the design as global placement left it, with the functional constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Chains of each clock
# Chains 0 to 6 take the core flops and chain 7 the fabric flops, so no chain
# crosses a clock and none needs a lockup latch.
set chain_plan {core_clk {0 1 2 3 4 5 6} fab_clk {7}}

# A synchronizer's first stage is the register "first" of the synchronizer
# wrappers. Each is stitched just ahead of the stage that it feeds, so no chain
# ends on it and its output reaches only that stage.
set first_stage_pattern {\.first($|\$)}

# Sort the flops by clock and edge
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm GCLK] ne "NULL"} continue
    if {[$master isSequential] && ![$master isBlock]} {
        dict set flops [$inst getName] $inst
    }
}

set domain [dict create]
set falling {}
foreach clock [dict keys $chain_plan] {
    foreach register [all_registers -rise_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $register]
        if {![dict exists $flops [$inst getName]]} continue
        if {[dict exists $domain [$inst getName]]} {
            error "scan: [$inst getName] is clocked by [dict get $domain [$inst getName]] and $clock"
        }
        dict set domain [$inst getName] $clock
    }
    foreach register [all_registers -fall_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $register]
        if {[dict exists $flops [$inst getName]]} { lappend falling "[$inst getName] ($clock)" }
    }
}
puts "scan: [llength $falling] flops on an inverted clock, 0 chains that need a lockup"
if {[llength $falling]} {
    error "scan: flops on an inverted clock need their own place in a chain: [lrange $falling 0 9]"
}

set problems 0
dict for {name inst} $flops {
    if {![dict exists $domain $name]} {
        puts "scan: $name is clocked by no chain's clock"
        incr problems
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        puts "scan: $name ([[$inst getMaster] getName]) is no scan flop"
        incr problems
    }
}
if {$problems} { error "scan: $problems flops can't join a chain" }

# Pair each synchronizer's first stage with the stage that it feeds
set follower [dict create]
dict for {name inst} $flops {
    if {![regexp $first_stage_pattern $name]} continue
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [$load getName]]} {
            lappend next [$load getName]
        }
    }
    if {[llength $next] != 1} { error "scan: synchronizer stage $name feeds [llength $next] flops" }
    set next [lindex $next 0]
    if {[dict get $domain $next] ne [dict get $domain $name]} {
        error "scan: synchronizer stages $name and $next are on different clocks"
    }
    dict set follower $name $next
}
puts "scan: [dict size $follower] synchronizer first stages, each followed by its next stage"

# Make the units that the ordering moves
# A unit is one flop, or a first stage with its follower, at the first flop's
# location.
set units [dict create]
dict for {clock chains} $chain_plan { dict set units $clock {} }
set followers [dict values $follower]
dict for {name inst} $flops {
    if {$name in $followers} continue
    set members [list $name]
    if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain $name] [list $x $y $members]
}

# Order each clock's flops into its chains
# The flops are cut into slabs west to east of equal length, and each slab is
# walked in an even number of columns, up and down, so that both ends of a
# chain lie at its south edge, nearest the scan pins.
set chain_flops [dict create]
dict for {clock chains} $chain_plan {
    set pool [lsort -integer -index 0 [dict get $units $clock]]
    set remaining 0
    foreach unit $pool { incr remaining [llength [lindex $unit 2]] }
    set left [llength $chains]
    foreach chain $chains {
        set target [expr {($remaining + $left - 1) / $left}]
        set slab {}
        set length 0
        while {[llength $pool]} {
            set size [llength [lindex $pool 0 2]]
            if {$length > 0 && $length + $size > $target} break
            lappend slab [lindex $pool 0]
            set pool [lrange $pool 1 end]
            incr length $size
        }
        if {$length == 0} { error "scan: chain $chain of $clock would be empty" }
        incr remaining -$length
        incr left -1

        set xs [lmap unit $slab { lindex $unit 0 }]
        set ys [lmap unit $slab { lindex $unit 1 }]
        set x_low [tcl::mathfunc::min {*}$xs]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set pitch [expr {sqrt(2.0 * $width * $height / [llength $slab])}]
        set columns [expr {max(2, 2 * round($width / (2.0 * $pitch)))}]
        set keyed {}
        foreach unit $slab {
            lassign $unit x y
            set column [expr {min($columns - 1, int(($x - $x_low) * double($columns) / $width))}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $key $unit]
        }
        set order {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $entry 2 2]
        }
        dict set chain_flops $chain [list $clock $order]
    }
    if {[llength $pool]} { error "scan: [llength $pool] units of $clock were not placed in a chain" }
}

# Find the driver of a net and the inputs of a cell
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_terms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Stitch every chain
# Each flop's scan input leaves its own output for the one before it, the
# first takes scan_in, and the tie behind scan_out gives way to the last.
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chain_flops] {
    lassign $entry clock order
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} { error "scan: chain $chain has no scan ports" }

    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }
    foreach name $order {
        set inst [dict get $flops $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set port_net [$output_port getNet]
    set driver [output_driver $port_net]
    if {$driver eq "NULL"} { error "scan: scan_out\[$chain\] has no driver" }
    set driver_inst [$driver getInst]
    set inputs [input_terms $driver_inst]
    if {[llength $inputs] == 0} {
        # replace a tie on the port with a buffer
        set location [$driver_inst getLocation]
        set name [$driver_inst getName]
        odb::dbInst_destroy $driver_inst
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${name}_scan]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $port_net
        [$buffer findITerm A] connect $previous
    } elseif {[llength $inputs] == 1} {
        set tie_net [[lindex $inputs 0] getNet]
        set tie [expr {$tie_net eq "NULL" ? "NULL" : [output_driver $tie_net]}]
        if {$tie eq "NULL" || [llength [input_terms [$tie getInst]]]} {
            error "scan: scan_out\[$chain\] is driven by [$driver_inst getName], not a tie"
        }
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $previous
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "scan: scan_out\[$chain\] is driven by [$driver_inst getName], not a tie"
    }
}

# Trace every chain from its port and check that each flop is on one
# The trace follows the nets alone, so it also catches a flop whose scan input
# was left on its own output.
set traced [dict create]
set report {}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chain_flops] {
    lassign $entry clock order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wire 0
    set last {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "scan: net [$net getName] feeds [llength $next] scan inputs" }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $traced $name]} { error "scan: $name is reached twice" }
        if {[dict get $domain $name] ne $clock} { error "scan: chain $chain reaches $name on another clock" }
        dict set traced $name $chain
        if {$name ne [lindex $order $length]} { error "scan: chain $chain reaches $name out of order" }
        if {[llength $last]} {
            lassign [$inst getLocation] x y
            set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [$inst getLocation]
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$length != [llength $order]} { error "scan: chain $chain traces $length of [llength $order] flops" }
    if {[regexp $first_stage_pattern $name]} { error "scan: chain $chain ends on synchronizer stage $name" }
    set driver [[output_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    if {[[lindex [input_terms $driver] 0] getNet] ne $net} {
        error "scan: chain $chain does not reach scan_out\[$chain\]"
    }
    lappend report [list $chain $clock $length [um $wire]]
}

set missed {}
foreach name [dict keys $flops] {
    if {![dict exists $traced $name]} { lappend missed $name }
}
if {[llength $missed]} {
    error "scan: [llength $missed] flops are on no chain, among them [lrange $missed 0 9]"
}

# Report the chains and write their description
set out [open $layout_dir/chains.txt w]
puts $out "# chain clock length, then the flops from scan_in to scan_out"
foreach line $report {
    lassign $line chain clock length wire
    puts [format "scan: chain %d %-8s %5d flops %8.0f um between flops" $chain $clock $length $wire]
    puts $out "chain $chain $clock $length"
    foreach name [lindex [dict get $chain_flops $chain] 1] { puts $out $name }
}
close $out
foreach clock [dict keys $chain_plan] {
    set lengths {}
    foreach line $report {
        if {[lindex $line 1] eq $clock} { lappend lengths [lindex $line 2] }
    }
    puts [format "scan: %s chains from %d to %d flops" $clock \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts "scan: [dict size $traced] flops on [llength $report] chains, written to $layout_dir/chains.txt"
