# Fill and final views

source flow/settings.tcl
source flow/corners.tcl
load_corners $routed_stage
load_clocked_constraints
if {$release in {1.2 1.4 1.5 2.0}} { use_lef_cut_resistance }

set block [ord::get_db_block]

# Fill the gaps in the rows
# Only plain fill cells go in, because the kit's decap cells can break
# rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
timed fill { filler_placement $fill_cells }
global_connect
check_placement -verbose

# Check the supplies of every cell, fill included
file delete -force $layout_dir/final_vdd.rpt $layout_dir/final_vss.rpt
check_power_grid -net VDD -error_file $layout_dir/final_vdd.rpt
check_power_grid -net VSS -error_file $layout_dir/final_vss.rpt

# Write the database, the DEF and the netlists
# The logical netlist leaves out the fill cells, and the physical one keeps
# them with every supply connection.
save_stage final
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_physical.v

# Extract the routed wires and time the final design
timed extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $layout_dir/final.spef
read_corner_spef $layout_dir/final.spef

set figures [dict create stage final]
set figures [dict merge $figures [cell_figures] [report_corners final]]
set figures [dict merge $figures [report_clock_arrivals $layout_dir/final_clock.rpt]]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { incr fillers }
}
dict set figures fill_cells $fillers
dict for {label seconds} $step_seconds { dict set figures ${label}_s $seconds }
write_metrics final $figures
