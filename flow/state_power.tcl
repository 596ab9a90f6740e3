# Power of one operating state

source flow/views.tcl

set layout_dir $::env(LAYOUT_DIR)
set state $::env(STATE)
set result_file $::env(RESULT)
set_thread_count 1

# Read the typical views
# The memories take the PDK's own Liberty, because the platform's copy of the
# 512x64 memory gives a max_capacitance in farads that the library reads as pF.
foreach lef $lefs { read_lef $lef }
read_liberty [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $layout_dir/final.def

# Read the nominal extraction
# final.spef is the unscaled one, and the slow and fast files are derived from it.
read_spef $layout_dir/final.spef

# Read the functional constraints on the built clock tree
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp -line {^.*(not found|matches nothing|no (ports|pins|cells|nets|clocks) match).*$} $sdc_log line]} {
    error "constraints: $line"
}
set_propagated_clock [all_clocks]

# Read the activity of the window
puts "state $state: reading $::env(VCD) from $::env(BEGIN_PS) to $::env(END_PS) ps"
tee -variable vcd_log [list read_vcd -scope $::env(SCOPE) -nets \
    -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) $::env(VCD)]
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

# Report power by group
tee -variable power_log {report_power -digits 4}
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_log -> internal switching leakage total]} {
        error "power: no $group line in the report"
    }
    dict set groups [string tolower $group] [format %.4f [expr {$total * 1e3}]]
}

set out [open $result_file w]
puts $out "state $state"
puts $out "annotated_pins $annotated"
puts $out "unannotated_pins $unannotated"
dict for {group milliwatts} $groups { puts $out "${group}_mw $milliwatts" }
close $out
puts "state $state: written $result_file"
