# Reference or netlist of one unit

# Take the step, folder, threads, unit, notch count, boxes and sources from make
lassign $argv step out_dir threads top notches boxes
set rtl_files [lrange $argv 6 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, standard cells first for their units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Set the notch count of the design, and keep the other units as boxes
# Boxes are named by their parameters, so that both releases name them alike.
set options {}
if {$notches ne "-"} {
    lappend options -parameter NOTCHES=$notches
}
if {$boxes ne "-"} {
    foreach box [split $boxes ,] {
        lappend options -blackbox $box
    }
    lappend options -boxes_by_parameters
}

# Write the unit as a reference
if {$step eq "reference"} {
    read_rtl -top $top {*}$options {*}$rtl_files
    write_reference -findings $out_dir/ref.findings $out_dir/ref.v
    exit
}

# Synthesize it with the cells and register rules of the design's own run
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_dfrbp_2
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$options {*}$rtl_files
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/net.v
report_results > $out_dir/results.rpt
