# Release 2.0 settings, the 137.28 MHz speed grade

# Memory lead window, aim and routed band at 7.2843 ns
# Read data leaves the memories up to 7.07 ns after their clock with the
# late derate, so the capture flops need a lead of about 0.52 ns for the
# 0.2 ns setup goal. The enables (0.53 ns setup) then have 7.284 - 1.00 - 0.53 - 0.24 - 0.2 =
# 5.31 ns at the highest lead. The low end is set by hold: at 0.70 ns a flop
# feeding a memory must hold 1.08 + 0.05 - 0.70 = 0.43 ns, which hold repair
# covers with delay cells on the shortest memory inputs.
set memory_lead_window {0.70 0.85 1.00}
set routed_lead_band {0.80 0.90}

# Clock port buffers
# A small buffer at each clock pin drives a large one beside it, so that the
# pin sees one cell input and not the wire to the tree's root.
set clock_port_cells {sg13g2_buf_2 sg13g2_buf_16}

# Put the port buffers between a clock pin and all of its loads
proc buffer_clock_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 20])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 20])}]
    set location [list [um $x] [um $y]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads [iterm_name $iterm] }
    }
    lassign $::clock_port_cells small large
    set driver [insert_buffer -buffer_cell $large -load_pins $loads -buffer_name ${port}_port_driver \
        -net_name ${port}_port_driven -location $location]
    set buffer [insert_buffer -buffer_cell $small -load_pins [list [get_full_name $driver]/A] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port_buffered -location $location]
    return [list [$block findInst [get_full_name $buffer]] [$block findInst [get_full_name $driver]]]
}

# Register tree skew bound at the tree stage
# Routing about doubles each branch's distance from the register mean, from a
# spread of 0.08 ns at the tree stage to 0.15 ns once routed in A, and the
# routed balance takes none of it back, so the tree stage aims at half the
# 0.08 ns bound of the earlier releases.
set tree_skew_bound 0.04

# Strap pitch on TopMetal1
# The faster clock moved the worst static drop into the lane products, on the
# Metal1 rails half way between TopMetal1 straps 302.4 um apart (0.434% in A
# and 0.466% in B against goals of 0.413% and 0.442%). Straps at half that
# pitch halve the rails' run.
set strap_pitch 151.2
