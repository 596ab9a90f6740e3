# Memory clock lead

# Window and aim of the lead at the slow corner
# The aim sits in the middle of the window because routing has moved the mean
# offset by 30 to 40 ps either way (down on the netlist of 397a181, up on that
# of 440e2e5), and the memories' clock pins spread by up to 40 ps about the
# mean.
set offset_low 0.80
set offset_high 1.00
set offset_aim 0.90
if {[info exists memory_lead_window]} { lassign $memory_lead_window offset_low offset_aim offset_high }
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
if {$release in {1.2 1.4 1.5 2.0}} { lappend delay_cells sg13g2_buf_4 sg13g2_buf_8 }

# Measure how far the memories lead the registers at a corner
proc memory_offset {corner} {
    estimate_parasitics -placement
    set registers [arrival_spread [register_clock_pins core_clk] core_clk $corner]
    set memories [arrival_spread [register_clock_pins core_clk memories] core_clk $corner]
    expr {[lindex $registers 1] - [lindex $memories 1]}
}

# Net that feeds the register tree and the memory branch
# From release 2.0 buffers stand at the clock pin, and the net behind them
# takes the place of the port's.
proc clock_source_net {} {
    set net [[[ord::get_db_block] findBTerm core_clk] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match core_clk_port_* [$inst getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# Take a delay cell out and join its loads to its input again
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Put a delay cell between the core clock port and every load but the memory branch
proc add_delay_cell {cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port [$block findBTerm core_clk]
    set core_net [clock_source_net]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set memory_root [$block findInst memory_clock_root]
    set loads {}
    foreach iterm [$core_net getITerms] {
        if {[$iterm getInst] ne $memory_root && [$iterm getIoType] eq "INPUT"} {
            lappend loads [iterm_name $iterm]
        }
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name register_clock_delay \
        -net_name register_clock_delayed -location [list [um [$core xMin]] [um [$port_box yMin]]]]
    return [$block findInst [get_full_name $inst]]
}

# Put a delay cell between the core clock port and the memory branch
# The cell goes in front of the branch's first cell on the port's net, its
# root or an earlier delay cell. That cell's hold is lifted, and the caller
# sets it again.
proc add_memory_delay_cell {cell} {
    set block [ord::get_db_block]
    set first NULL
    foreach iterm [[clock_source_net] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match memory_clock_* [[$iterm getInst] getName]]} { set first $iterm }
    }
    if {$first eq "NULL"} { error "clock: no memory branch on the core clock port's net" }
    set head [$first getInst]
    $head setDoNotTouch 0
    set location [$head getLocation]
    set inst [insert_buffer -buffer_cell $cell -load_pins [list [iterm_name $first]] \
        -buffer_name memory_clock_delay -net_name memory_clock_delayed \
        -location [list [um [lindex $location 0]] [um [lindex $location 1]]]]
    return [$block findInst [get_full_name $inst]]
}

# Delay the register tree until the memories lead it by the aim
# The chain sits between the core clock port and the register tree's root,
# beside the memory branch. Each step tries every delay cell and keeps the one
# that comes nearest the aim without passing it.
proc tune_memory_lead {} {
    global offset_aim delay_cells
    set chain {}
    set offset [memory_offset slow]
    puts [format "clock: memories lead the registers by %.3f ns at the slow corner" $offset]

    # Delay the memory branch where the register tree alone passes the aim
    # From release 1.4 the clock gates can make the register tree later than
    # the aim before any delay cell, and then only the memories can move.
    while {$::release in {1.4 1.5 2.0} && $offset > $offset_aim + 0.05} {
        set best_cell ""
        set best_offset $offset
        foreach cell $delay_cells {
            set inst [add_memory_delay_cell $cell]
            set trial [memory_offset slow]
            puts [format "clock: %-22s on the memory branch would give %.3f ns" $cell $trial]
            remove_delay_cell $inst
            if {$trial >= $offset_aim && $trial < $best_offset} {
                set best_cell $cell
                set best_offset $trial
            }
        }
        if {$best_cell eq ""} break
        lappend chain [add_memory_delay_cell $best_cell]
        set offset [memory_offset slow]
        puts [format "clock: %-22s added on the memory branch, offset %.3f ns" $best_cell $offset]
    }
    while {$offset < $offset_aim - 0.05} {
        set best_cell ""
        set best_offset $offset
        foreach cell $delay_cells {
            set inst [add_delay_cell $cell]
            set trial [memory_offset slow]
            puts [format "clock: %-22s would give %.3f ns" $cell $trial]
            remove_delay_cell $inst
            if {$trial <= $offset_aim && $trial > $best_offset} {
                set best_cell $cell
                set best_offset $trial
            }
        }
        if {$best_cell eq ""} break
        lappend chain [add_delay_cell $best_cell]
        set offset [memory_offset slow]
        puts [format "clock: %-22s added, offset %.3f ns" $best_cell $offset]
    }
    return $chain
}

# Check the lead against its window
proc check_memory_lead {chain} {
    global offset_low offset_high
    set offset [memory_offset slow]
    set fast_offset [memory_offset fast]
    puts [format "clock: %d delay cells, memories lead by %.3f ns at the slow corner and %.3f ns at the fast corner" \
        [llength $chain] $offset $fast_offset]
    if {$offset < $offset_low || $offset > $offset_high} {
        error [format "clock: memory offset %.3f ns is outside %.2f to %.2f ns" $offset $offset_low $offset_high]
    }
}
