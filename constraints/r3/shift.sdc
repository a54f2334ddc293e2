# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Test mode holds synchronized resets inactive and disables the macros. The clock gates open on scan_en.
set_case_analysis 1 [get_ports test_mode]

# PORT GROUPS
set core_inputs [get_ports {sp_valid sp_ref_* sp_dist_*}]
set core_outputs [get_ports {sp_ready res_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set reset_inputs [get_ports {rst_n ring_rst_n}]
set scan_enable [get_ports scan_en]
# Chain 15 holds the ring domain, the others the core domain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_inputs [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay {*}$core_edge -max 10.0 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_edge -max 10.0 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_edge -min 0.0 [concat $core_outputs $core_scan_outputs]

# RING CLOCK PORTS
set ring_edge [at_mean_arrival ring_clk]

set_input_delay {*}$ring_edge -max 10.0 [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0.0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 10.0 [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0.0 [concat $ring_outputs $ring_scan_outputs]

# SCAN ENABLE
# scan_en has the shift budget against each clock, since it reaches chain 15
# and the ring node's gates as well as the core chains and gates
set_input_delay {*}$core_edge -max 10.0 $scan_enable
set_input_delay {*}$core_edge -min 0.0 $scan_enable
set_input_delay {*}$ring_edge -max 10.0 -add_delay $scan_enable
set_input_delay {*}$ring_edge -min 0.0 -add_delay $scan_enable

# CROSSINGS
# In test the tester drives clk and ring_clk from one 25 MHz clock in phase,
# so the two are timed together here, setup at the shift period. No chain
# crosses between them, and a capture pulses only one of them, so no path
# between the domains is launched and captured in one pattern, and hold
# between them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from the ring node into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Each reset launches at its own clock's edge, so that the bound below times
# it. The bound covers every path of both resets, which takes them out of the
# port budgets.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
# Both resets assert asynchronously and are released through reset_sync in their own domain, so only a bound on their spread is needed
set_max_delay 8.695 -ignore_clock_latency -from $reset_inputs
# The reset synchronizers absorb any release time, so hold from the reset pins is not checked
set_false_path -hold -from $reset_inputs
