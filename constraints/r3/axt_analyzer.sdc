# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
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

# PORT GROUPS
set spectral_inputs [get_ports {sp_valid sp_ref_* sp_dist_*}]
set spectral_outputs [get_ports sp_ready]
set result_outputs [get_ports res_*]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set reset_inputs [get_ports {rst_n ring_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]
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
set_load 0.020 $spectral_outputs
set_load 0.050 $result_outputs
set_load 0.020 $ring_outputs
set_load 0.020 [concat $core_scan_outputs $ring_scan_outputs]

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay {*}$core_edge -max 3.5 $spectral_inputs
set_input_delay {*}$core_edge -min 0.0 $spectral_inputs
set_output_delay {*}$core_edge -max 3.5 $spectral_outputs
set_output_delay {*}$core_edge -min 0.0 $spectral_outputs

set_output_delay {*}$core_edge -max 4.3 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

set_input_delay {*}$core_edge -max 4.3 [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [concat $test_inputs $core_scan_inputs]

if {![info exists ::scan_en_held]} {
    # scan_en switches only in the 25 MHz shift, so the flow bounds its paths
    # to the core flops and gates, input delay included, by the 40 ns shift
    # period, and repair does not build its tree for 115 MHz. Its paths to the
    # ring_clk flops keep the crossing bound, which shift mode holds them to.
    # The hold check stays. Function holds scan_en at 0, where the bound would
    # match no path and exceed sign-off's 8.695 ns limit on set_max_delay, so
    # a mode that sets scan_en_held leaves it out.
    set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks clk]
}

set_output_delay {*}$core_edge -max 4.3 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# RING CLOCK INTERFACES
set ring_edge [at_mean_arrival ring_clk]

set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# scan_en reaches the ring node's flops and its reset synchronizer as well.
# Only its hold against ring_clk is checked here, so that repair mends it
# where those flops are clocked late; shift mode times its setup.
set_input_delay {*}$ring_edge -min 0.0 -add_delay [get_ports scan_en]

set_input_delay {*}$ring_edge -max 4.3 $ring_scan_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_edge -max 4.3 $ring_scan_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_scan_outputs

# CROSSINGS
# Core and ring node meet only through the synchronized handshake, so one core period bounds how far held data may lag its qualifier
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring node into the core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold across them has no meaning and the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from the ring node into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Each reset launches at its own clock's edge, so that the bound below times
# it. The bound covers every path of both resets, which takes them out of the
# port budgets.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
# Both resets assert asynchronously and are released through reset_sync in their own domain, so only a bound on their spread is needed.
# The bound is half a core period, from which the reset windows of the interface are derived. The launch
# counts from the registers' mean clock arrival, so the bound takes in the clock insertion delay as well.
set_max_delay 4.35 -ignore_clock_latency -from $reset_inputs
# The reset synchronizers absorb any release time, so hold from the reset pins is not checked
set_false_path -hold -from $reset_inputs
