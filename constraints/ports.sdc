# Port and crossing constraints shared by every mode

# Every port is driven by a 4x buffer and drives 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# West sample input
set sample_inputs [get_ports {adc_data[*] adc_valid adc_sym}]
set_input_delay {*}$core_edge -max 3.2 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# East correlator links
set link_inputs [get_ports {cor_tap_ready cor_hunt cor_acq cor_sfd}]
set_input_delay {*}$core_edge -max 3.6 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs

set link_outputs [get_ports {cor_smp_data[*] cor_smp_valid cor_smp_sym cor_tap_data[*] cor_tap_valid cor_tap_last}]
set_output_delay {*}$core_edge -max 3.6 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# North AHB-Lite slave and interrupt
# HRESETn is released synchronously to fab_clk, so it is timed like the bus.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fab_edge -max 6.5 $bus_inputs
set_input_delay {*}$fab_edge -min 0.0 $bus_inputs

set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab_edge -max 6.5 $bus_outputs
set_output_delay {*}$fab_edge -min 0.0 $bus_outputs

# South scan chains
# Chains 0 to 6 shift core flops and chain 7 fabric flops. The delay is set by each mode.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_core_delay $core_chain_inputs
set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
set_output_delay {*}$core_edge -max $scan_core_delay $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs

set_input_delay {*}$fab_edge -max $scan_fab_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max $scan_fab_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous core reset
# core_rst_n is asserted at any time and released through the reset synchronizers.
# Bound its paths to the mode's reset bound and drop their hold check, which has
# no meaning for an input that is not clocked.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# From release 1.6 the fabric samples core_rst_n on both edges through a
# two-flop synchronizer without reset, whose first stage takes the port at a
# data input. The port gets an arrival at zero so that the reset bound above
# times that input like the reset pins. The arrival's clock only carries the
# bound, since the reset has no relation to any clock. Releases before 1.6
# have no such stage, and the query finds nothing there.
set reset_samplers [get_cells -quiet {u_cdc.u_core_rst_fab.sample_first*}]
if {[llength $reset_samplers] > 0} {
    set_input_delay 0.0 -clock fab_clk [get_ports core_rst_n]
}

# Clock-domain crossings
# The two clocks are unrelated, and every path between them goes through the
# handshakes and synchronizers of the crossing unit. Bound each direction to one
# core period so that held data settles well before the synchronized request is
# seen, and drop the hold check, which depends on the phase of two unrelated clocks.
# Each mode sets crossing_bound: the functional core period, or in shift the
# rated one in every grade.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
