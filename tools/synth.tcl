# Synthesis of nbis

# Take the output folder, thread count and sources from make
lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, standard cells first for their units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology LEF so that wires are estimated from the layers
# rather than from the library's wire-load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep out cells that layout adds or that must not carry logic
# Scan flops are swapped in after the floorplan, clock gates, latches, delay
# cells and three-state drivers have no place in the RTL's function, and
# dfrbp_2 is barred as in the kit's flow platform.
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

# Keep every register under its RTL name
# Registers that are constant, equal or complementary from reset are kept, so
# that the netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, so that every cell carries its unit's name for the
# counts below and for placement by query. Nearly every unit output is a
# register, so little optimization is lost at the boundaries.
set_keep_hierarchy {sample_in notch_bank detector cir_accum regenerator regs cdc}
set_reset_inputs {core_rst_n fab_rst_n}

read_rtl -top nbis {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/nbis.v
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt

# Count standard cells and their area by unit, macros apart
set counts {}
set areas {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set unit [lindex [split [get_full_name $cell] ./] 0]
    if {![string match u_* $unit]} { set unit nbis }
    if {[get_property $cell is_macro]} { set unit macros }
    dict incr counts $unit
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property [get_lib_cells $ref] area]}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report
