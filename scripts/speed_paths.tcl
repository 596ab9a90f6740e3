# Setup and hold paths of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Read the corner's views
foreach lib $::env(LIBERTY) {
    if {![file exists $lib]} { error "speed paths: no Liberty file $lib" }
    read_liberty $lib
}

# Read a routed layout with its parasitics, or a netlist with ideal clocks
set layout [expr {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""}]
if {$layout} {
    if {![file exists $::env(SPEF)]} { error "speed paths: no parasitics $::env(SPEF)" }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    puts "speed paths: $mode $corner on $::env(DATABASE) with $::env(SPEF)"
} else {
    source flow/views.tcl
    foreach lef $lefs { read_lef $lef }
    read_verilog $::env(NETLIST)
    link_design nbis
    set ::clock_tree_built 0
    puts "speed paths: $mode $corner on $::env(NETLIST), ideal clocks and no wires"
}

# Time recovery and gated clocks as well
# A netlist skips the recovery checks, because its reset is one net of
# thousands of loads that only the layout buffers.
set sta_recovery_removal_checks_enabled $layout
set sta_gated_clock_checks_enabled 1

# Read the constraints
# The SPEF is read again after the SDC, because the port budgets ask for
# arrivals while the SDC is read, and the timer then keeps the reduced nets.
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
if {$layout} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}
set core_period [get_property [get_clocks core_clk] period]
puts [format "speed paths: core_clk period %.4f ns" $core_period]

# Write a report as JSON
proc write_checks {name args} {
    with_output_to_variable text [list report_checks -format json {*}$args]
    set file [open $::out/$name.json w]
    puts $file $text
    close $file
}

# Write the worst slacks
set file [open $out/summary.csv w]
puts $file "key,value"
puts $file "mode,$mode"
puts $file "corner,$corner"
puts $file "layout,$layout"
puts $file [format "core_period_ns,%.4f" $core_period]
foreach {key delay} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 6]
    if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} { error "speed paths: no worst $key slack in: $text" }
    puts $file "worst_${key}_ns,$slack"
    puts [format "speed paths: worst %s slack %+.4f ns" $key $slack]
}
with_output_to_variable text {report_tns -max -digits 6}
if {![regexp {tns \S+ (-?[\d.]+)} $text -> tns]} { error "speed paths: no total negative slack in: $text" }
puts $file "tns_setup_ns,$tns"
close $file

# Write every setup endpoint under the goal and every failing hold endpoint
write_checks setup -path_delay max -slack_max 0.2 -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack
write_checks hold -path_delay min -slack_max 0.0 -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack
write_checks worst -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack
puts "speed paths: endpoints written"

# List the buffers and inverters
set file [open $out/buffers.txt w]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { puts $file [get_name $cell] }
}
close $file

# Write each port group's worst path
set port_groups {
    adc_inputs       from {adc_*}            input
    cor_inputs       from {cor_*}            input
    cor_outputs      to   {cor_*}            output
    ahb_inputs       from {ahb_*}            input
    ahb_outputs      to   {ahb_*}            output
    irq              to   {irq}              output
    fab_rst_n        from {fab_rst_n}        input
    core_rst_n       from {core_rst_n}       input
}
foreach {group side pattern direction} $port_groups {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {![llength $ports]} { error "speed paths: no $direction port matches $pattern" }
    write_checks port_$group -path_delay max -$side $ports
}
puts "speed paths: port groups written"

# Write each memory's worst read and input paths
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] != 8} { error "speed paths: [llength $macros] memories found, not 8" }
foreach macro $macros {
    set name [get_full_name $macro]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    write_checks memory_read_$name -path_delay max -through $outputs
    write_checks memory_input_$name -path_delay max -to $inputs
}
puts "speed paths: [llength $macros] memories written"

# Take the mean of the early and late rising arrival at a pin
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return {} }
    expr {($early + $late) / 2.0}
}

# Write the memory clock pins and the register mean
# The lead counts only on a built tree, so a netlist gets none.
if {$layout} {
    set total 0.0
    set count 0
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins -edge_triggered]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {!$count} { error "speed paths: no core_clk register has a rising arrival" }
    set mean [expr {$total / $count}]
    set file [open $out/clocks.csv w]
    puts $file "pin,arrival_ns,register_mean_ns,registers"
    foreach macro $macros {
        foreach pin [get_pins [get_full_name $macro]/?_CLK] {
            set time [arrival $pin]
            if {$time eq ""} continue
            puts $file [format "%s,%.6f,%.6f,%d" [get_full_name $pin] $time $mean $count]
        }
    }
    close $file
    puts [format "speed paths: register mean %.4f ns over %d core_clk registers" $mean $count]
}

# Write each clock gate's enable slack
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set file [open $out/gates.csv w]
puts $file "gate,setup_ns,hold_ns"
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
        lappend slacks [expr {$path eq "" ? "" : [format %.6f [get_property $path slack]]}]
    }
    puts $file [join [list [get_full_name $gate] {*}$slacks] ,]
}
close $file
puts "speed paths: [llength $gates] clock gates written"
puts "speed paths: finished $mode $corner"
