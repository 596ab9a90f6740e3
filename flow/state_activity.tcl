# Activity of one operating state

source flow/views.tcl
source tools/activity.tcl

set layout_dir $::env(LAYOUT_DIR)
set state $::env(STATE)
set_thread_count 1

# Read the typical views
foreach lef $lefs { read_lef $lef }
read_liberty [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $layout_dir/final.def

# Read the functional constraints on the built clock tree
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp -line {^.*(not found|matches nothing|no (ports|pins|cells|nets|clocks) match).*$} $sdc_log line]} {
    error "constraints: $line"
}
set_propagated_clock [all_clocks]

# Read the activity of the window
puts "state $state: reading $::env(VCD) from $::env(BEGIN_PS) to $::env(END_PS) ps"
tee -variable vcd_log [list read_vcd -scope $::env(SCOPE) {*}[dump_window $::env(BEGIN_PS) $::env(END_PS)] \
    $::env(VCD)]
if {[regexp -line {^.*(STA-1452|STA-1453|differs from SDC|no vcd transitions).*$} $vcd_log line]} {
    error "activity: $line"
}

# Count the annotated pins
tee -variable annotation_log report_activity_annotation
if {![regexp -line {^\s*[Vv]cd\s+(\d+)} $annotation_log -> annotated]} {
    error "activity: no vcd count in the annotation report"
}
if {![regexp -line {^\s*[Uu]nannotated\s+(\d+)} $annotation_log -> unannotated]} {
    error "activity: no unannotated count in the annotation report"
}

# Write the activity read from the dump
# The power step defines no clock, so the clock pins are written as well. The
# clock network's cells are listed for the power step's clock group.
set out [open $::env(ACTIVITY) w]
puts $out "set annotated_pins $annotated"
puts $out "set unannotated_pins $unannotated"
set pins 0
set clock_count 0
foreach pin [get_pins *] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        puts $out [format {lappend clock_cells {%s}} [get_full_name [get_cells -of_objects $pin]]]
        incr clock_count
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {vcd clock}} continue
    puts $out [format {set_power_activity -pins [get_pins {%s}] -density %.6g -duty %s} \
        [get_full_name $pin] [expr {$density * 1e-9}] $duty]
    incr pins
}
set ports 0
foreach port [all_inputs] {
    lassign [get_property $port activity] density duty origin
    if {$origin ni {vcd clock}} continue
    puts $out [format {set_power_activity -input_ports [get_ports {%s}] -density %.6g -duty %s} \
        [get_full_name $port] [expr {$density * 1e-9}] $duty]
    incr ports
}
puts $out "set written_pins $pins"
puts $out "set written_ports $ports"
close $out
puts "state $state: $pins pins, $ports input ports and $clock_count clock network cells written to $::env(ACTIVITY)"
