# Clock gating checks of a final layout

source flow/settings.tcl
source flow/corners.tcl
load_corners final
load_clocked_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final_$corner.spef
}

# Find the functional gates
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates [$inst getName] }
}
if {![llength $gates]} { error "gating: no sg13g2_slgcp_1 gate in $layout_dir/final.odb" }

# Write each gate's setup at the slow corner and hold at the fast corner on its enable
set out [open $::env(OUT) w]
puts $out "gate,setup_slow_ns,hold_fast_ns"
set worst [dict create setup {1e9 {}} hold {1e9 {}}]
foreach gate $gates {
    set pin [get_pins $gate/GATE]
    set slacks {}
    foreach {kind delay corner} {setup max slow hold min fast} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay {*}[at_corner $corner]] 0]
        if {$path eq ""} { error "gating: no $kind path to $gate/GATE" }
        set slack [get_property $path slack]
        lappend slacks [format %.3f $slack]
        if {$slack < [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slack $gate] }
    }
    puts $out [join [list $gate {*}$slacks] ,]
}
close $out
foreach kind {setup hold} {
    lassign [dict get $worst $kind] slack gate
    puts [format "gating: worst %s %+.3f ns at %s, %d gates" $kind $slack $gate [llength $gates]]
}
