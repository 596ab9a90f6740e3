# Slack of release 1.3's new logic, one mode and corner a session
# Every path through an output of a used spare is timed for setup and hold,
# on the views' parasitics of the corner. The touched nets' worst slew is
# given against the library's limit and the release 1.2 flow's 1.2 ns bound.

set corner $::env(CORNER)
set mode $::env(MODE)
source flow/views.tcl

set corner_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_suffix $corner] cells memories
read_liberty [kit_view lib sg13g2_stdcell_$cells.lib]
foreach master $macro_masters { read_liberty [kit_view lib ${master}_$memories.lib] }
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The used spares' pins and nets
set outputs {}
set nets {}
set in [open $::env(USED)]
foreach line [split [string trim [read $in]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] cell pin net
    if {$pin in {X Y}} { lappend outputs $cell/$pin }
    if {$net ni $nets} { lappend nets $net }
}
close $in
if {![llength $outputs]} { error "new paths: no spare output in $::env(USED)" }

set failed 0
foreach pin $outputs {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay]
        if {![llength $paths]} {
            puts "new paths: FAIL $mode $corner $kind: no path through $pin"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
        if {$slack < 0} { incr failed }
        puts [format "new paths: %s %s %s %s through %s to %s, slack %.3f ns" $verdict $mode $corner $kind $pin $end $slack]
    }
}

# Worst slew on each touched net
foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts "new paths: FAIL no net $name"
        incr failed
        continue
    }
    set worst 0.0
    set where {}
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach edge {slew_max_rise slew_max_fall} {
            set value [get_property $pin $edge]
            if {$value > $worst} { set worst $value; set where [get_full_name $pin] }
        }
    }
    puts [format "new paths: slew %s %s net %s worst %.3f ns at %s%s" $mode $corner $name $worst $where \
        [expr {$worst > 1.2 ? " (over the flow's 1.2 ns bound)" : ""}]]
}
puts "new paths: $mode $corner, $failed failed"
if {$failed} { exit 1 }
