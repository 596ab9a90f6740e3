# Clock arrivals at every sink

# Reads one checkpoint of a layout, on estimated wires or on an extracted
# SPEF, and writes the clock tree's nets, each sink's arrival at both corners
# and each gate's delay. CHECKPOINT names the stage, SPEF the nominal
# extraction, "extract" to extract the wires again with every cut layer's
# resistance as sign-off does, or empty for an estimate from ESTIMATE
# (placement by default or global_routing) with the release's clock wire
# values, and OUT the folder.
source flow/settings.tcl
source flow/corners.tcl
load_corners $::env(CHECKPOINT)
load_clocked_constraints

set block [ord::get_db_block]
set out_dir $::env(OUT)
file mkdir $out_dir

# Read the wires
# The corner files are written beside the output, so that the checkpoint's
# own folder is left as it is, and removed once read.
set spef $::env(SPEF)
if {$spef eq ""} {
    set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
    with_clock_wires { estimate_parasitics -$estimate }
    puts "arrivals: wires estimated from $estimate"
} else {
    if {$spef eq "extract"} {
        set ::all_cut_layers 1
        use_lef_cut_resistance
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef $out_dir/wires.spef
        write_spef $spef
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file $out_dir/wires_$corner.spef
        set in [open $spef]
        set copy [open $file w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $copy "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
                break
            }
            puts $copy $line
        }
        fcopy $in $copy
        close $in
        close $copy
        read_spef -corner $corner $file
        file delete $file
    }
    puts "arrivals: wires read from $spef"
}

# Walk the tree from each clock port
# Buffers, inverters, delay cells and clock gates belong to the tree, and a
# register or memory pin on the way is a sink. Each net records its level and the net
# above it.
set nets_out [open $out_dir/nets.csv w]
puts $nets_out "net,clock,level,parent,driver,master,x_um,y_um,fanout"
set sinks {}
set gates {}
set tree_cells {}
foreach clock {core_clk fab_clk} {
    set root [[$block findBTerm $clock] getNet]
    set queue [list [list $root 0 {} {} {} 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level parent driver master x y
        set queue [lrange $queue 1 end]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        puts $nets_out [join [list [$net getName] $clock $level $parent $driver $master $x $y [llength $loads]] ,]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set output NULL
            set gate [string match *lgcp* $cell]
            if {$gate || (![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential])} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set output [$other getNet]
                        set output_pin [iterm_name $other]
                    }
                }
            }
            lassign [$inst getLocation] ix iy
            set location [list [format %.2f [um $ix]] [format %.2f [um $iy]]]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$level + 1}] [$net getName] [$inst getName] $cell {*}$location]
                lappend tree_cells [list $clock [$inst getName] $cell [expr {$level + 1}] [iterm_name $iterm] \
                    $output_pin [$net getName] [$output getName]]
                if {$gate} { lappend gates [list $clock [$inst getName] $cell [$output getName]] }
            } else {
                lappend sinks [list $clock [iterm_name $iterm] $cell [$net getName] [expr {$level + 1}] {*}$location]
            }
        }
    }
}
close $nets_out

# Write each sink's arrival at both corners
set sinks_out [open $out_dir/sinks.csv w]
puts $sinks_out "clock,pin,master,net,level,x_um,y_um,slow_ns,fast_ns"
foreach sink $sinks {
    lassign $sink clock pin cell net level x y
    set times {}
    foreach corner $corners {
        set time [clock_arrival [get_pins $pin] $clock $corner]
        lappend times [expr {$time eq "" ? "" : [format %.5f $time]}]
    }
    puts $sinks_out [join [list $clock $pin $cell $net $level $x $y {*}$times] ,]
}
close $sinks_out
puts "arrivals: [llength $sinks] sinks written"

# Mean arrival of the clock's rising edge at a pin, in either sense
# Inverters in the tree turn the edge, so a pin may see it falling.
proc edge_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return {}
}

# Write each tree cell's input and output arrival at both corners
set cells_out [open $out_dir/cells.csv w]
puts $cells_out "clock,inst,master,level,input_net,output_net,slow_in_ns,slow_out_ns,fast_in_ns,fast_out_ns"
foreach entry $tree_cells {
    lassign $entry clock name cell level input output input_net output_net
    set times {}
    foreach corner $corners {
        foreach pin [list $input $output] {
            set time [edge_arrival [get_pins $pin] $clock $corner]
            lappend times [expr {$time eq "" ? "" : [format %.5f $time]}]
        }
    }
    puts $cells_out [join [list $clock $name $cell $level $input_net $output_net {*}$times] ,]
}
close $cells_out

# Write each gate's delay from its clock pin to its gated clock at both corners
set gates_out [open $out_dir/gates.csv w]
puts $gates_out "clock,gate,master,gated_net,fanout,slow_in_ns,slow_out_ns,fast_in_ns,fast_out_ns"
foreach gate $gates {
    lassign $gate clock name cell net
    set times {}
    foreach corner $corners {
        foreach pin {CLK GCLK} {
            set time [edge_arrival [get_pins $name/$pin] $clock $corner]
            lappend times [expr {$time eq "" ? "" : [format %.5f $time]}]
        }
    }
    set fanout [llength [[$block findNet $net] getITerms]]
    puts $gates_out [join [list $clock $name $cell $net [expr {$fanout - 1}] {*}$times] ,]
}
close $gates_out
puts "arrivals: [llength $gates] gates written to $out_dir"
