# Clock tree

source flow/settings.tcl
source flow/corners.tcl
source flow/memory_lead.tcl
source tools/clock_tree.tcl
load_corners 3_place
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers

# Take the memory clock pins off the core clock
# The tree builder would balance the memories against the registers, so
# they get a branch of their own once the register tree stands.
set memory_pins [memory_clock_pins core_clk]
puts "clock: [llength $memory_pins] memory clock pins taken off core_clk"
foreach iterm $memory_pins { $iterm disconnect }

# Build the register trees
# The leaves drive 8 pins at most, the cells' fanout limit. The skew bound
# is a little under 2% of the core period. From release 1.2 it is 0.08 ns,
# because the bound takes in what routing adds and the register clock pins
# must spread over no more than 0.10 ns after routing.
set register_skew 0.15
if {$release in {1.2 1.4 1.5 2.0}} { set register_skew $register_skew_limit }
if {[info exists tree_skew_bound]} { set register_skew $tree_skew_bound }
timed register_tree {
    with_clock_wires {
        clock_tree_synthesis -sink_clustering_size 8 {*}[clock_tree_skew_bound $register_skew] {*}$clock_tree_options
    }
}
set_propagated_clock [all_clocks]

# Start the memory branch at the core clock port
set core_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set memory_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] memory_clock_root]
$memory_root setLocation [$core xMin] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$memory_root setPlacementStatus PLACED
set memory_net [odb::dbNet_create $block memory_clock]
$memory_net setSigType CLOCK
[$memory_root findITerm A] connect $core_net
[$memory_root findITerm X] connect $memory_net
foreach iterm $memory_pins { $iterm connect $memory_net }
global_connect
detailed_placement

# Build the memory branch as a tree of its own
set memory_skew 0.05
timed memory_tree {
    with_clock_wires {
        clock_tree_synthesis -clk_nets memory_clock -sink_clustering_size 8 {*}[clock_tree_skew_bound $memory_skew] \
            {*}$clock_tree_options
    }
}
set_propagated_clock [all_clocks]

# Delay the register tree until the memories lead it by the planned offset
with_clock_wires {
    set delay_chain [tune_memory_lead]
    detailed_placement
    check_memory_lead $delay_chain
}

# Buffer each clock pin
set port_cells {}
if {$release eq "2.0"} {
    foreach port {core_clk fab_clk} { lappend port_cells {*}[buffer_clock_port $port] }
    detailed_placement
    puts "clock: [llength $port_cells] cells at the clock pins"
}

# Keep the delay chain and the memory branch as they are built
# Timing repair would otherwise resize them and undo the offset.
set held [concat $delay_chain $port_cells]
set nets [list $memory_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
        lappend held $inst
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
lappend held $memory_root
set_dont_touch [get_cells [lmap inst $held { $inst getName }]]
puts "clock: [llength $held] cells of the delay chain and the memory branch held"

# Read the constraints again, now against the tree
load_clocked_constraints
estimate_parasitics -placement
set before [report_corners 4_cts_unrepaired]

# Repair setup, then hold at both corners
# The hold margin covers the memory inputs, whose hold times at the slow
# corner are close to 1 ns.
set hold_margin 0.1
timed setup_repair { repair_timing -setup }
timed hold_repair { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_connect

save_stage 4_cts

# Report the tree and the timing after repair
estimate_parasitics -placement
set figures [dict create stage cts]
set figures [dict merge $figures [cell_figures]]
dict set figures delay_cells [llength $delay_chain]
with_clock_wires {
    estimate_parasitics -placement
    set figures [dict merge $figures [report_clock_arrivals $layout_dir/4_cts_clock.rpt]]
}
estimate_parasitics -placement
set figures [dict merge $figures [report_corners 4_cts]]
dict for {key value} $before { dict set figures unrepaired_$key $value }
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
report_cts -out_file $layout_dir/4_cts_tree.rpt
write_metrics 4_cts $figures
puts [read [open $layout_dir/4_cts_clock.rpt]]
