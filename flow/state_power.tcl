# Power of one operating state

source flow/views.tcl

set layout_dir $::env(LAYOUT_DIR)
set state $::env(STATE)
set result_file $::env(RESULT)

# Read the typical views
foreach lef $lefs { read_lef $lef }
read_liberty [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]

# Read the memories with their read arcs made combinational
# The timer carries no activity through the clock-to-output arc of a cell
# without a register model, so the read data and every pin on its nets would
# count as idle. The copies differ from the PDK's Liberty in that arc's type
# alone. The PDK's own Liberty is used, because the platform's copy of the
# 512x64 memory gives a max_capacitance in farads that the library reads as pF.
file mkdir $::env(VIEW_DIR)
foreach master $macro_masters {
    set file [open $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib]
    set text [read $file]
    close $file
    if {![regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]} {
        error "liberty: no read arc in $master"
    }
    set copy $::env(VIEW_DIR)/${master}_typ_1p20V_25C.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
read_def $layout_dir/final.def

# Read the nominal extraction
# final.spef is the unscaled one, and the slow and fast files are derived from it.
read_spef $layout_dir/final.spef

# Drive and load the ports as the functional constraints do
# The constraints themselves are not read, because their clocks would pass the
# memories' combinational read arcs and give the read data the clock's activity.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Take the activity of the window
puts "state $state: reading $::env(ACTIVITY)"
set clock_cells {}
source $::env(ACTIVITY)

# Check that every written pin kept its activity
# A pin that the timer holds constant or leaves out of its propagation ignores
# a set activity, and would count as idle.
set taken_pins 0
foreach pin [get_pins *] {
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr taken_pins }
}
set taken_ports 0
foreach port [all_inputs] {
    if {[lindex [get_property $port activity] 2] eq "user"} { incr taken_ports }
}
puts "state $state: $taken_pins of $written_pins pins and $taken_ports of $written_ports input ports take the dump's activity"
if {$taken_pins != $written_pins || $taken_ports != $written_ports} {
    error "activity: $taken_pins pins and $taken_ports ports took the $written_pins and $written_ports written"
}

# Sort the cells into groups
# Memories first, then the clock network that the activity step found, then
# the registers, as the timer's own power report orders them.
foreach cell [get_cells *] { set group([get_full_name $cell]) combinational }
foreach cell [all_registers -cells] { set group([get_full_name $cell]) sequential }
foreach name $clock_cells {
    if {![info exists group($name)]} { error "groups: no cell $name" }
    set group($name) clock
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] { set group([get_full_name $cell]) macro }
}

# Sum the power of each group
set totals [dict create clock 0.0 sequential 0.0 combinational 0.0 macro 0.0 total 0.0]
foreach cell [get_cells *] {
    set kind $group([get_full_name $cell])
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set totals $kind [expr {[dict get $totals $kind] + $watts}]
    dict set totals total [expr {[dict get $totals total] + $watts}]
}
tee -variable power_log {report_power -digits 6}
if {![regexp -line {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> reported]} {
    error "power: no Total line in the report"
}
if {abs($reported - [dict get $totals total]) > 1e-4 * $reported} {
    error "power: the groups sum to [dict get $totals total] W and the report to $reported W"
}

# Write the result
set out [open $result_file w]
puts $out "state $state"
puts $out "annotated_pins $annotated_pins"
puts $out "unannotated_pins $unannotated_pins"
dict for {name watts} $totals { puts $out [format "%s_mw %.4f" $name [expr {$watts * 1e3}]] }
close $out
puts "state $state: written $result_file"
