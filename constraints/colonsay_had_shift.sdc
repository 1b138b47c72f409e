# Colonsay-HAD scan shift mode, and with scan_capture set the capture mode

set shift_period 40.0

# Clocks
# Both clock ports are driven by the tester at 25 MHz in phase, so the chains' lockup latches are timed as ordinary paths.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test mode on: it is static for a whole test, set before the first shift and held to the last capture, so its paths into the clock gates' test enables and the reset synchronizers' bypass are timed in no mode.
set_case_analysis 1 [get_ports test_mode]
# The capture mode sets scan_capture and times scan enable as an input; shift holds it on.
set scan_capture [expr {[info exists ::scan_capture] && $::scan_capture}]
if {!$scan_capture} {
    # Hold scan enable on for the whole shift, so that every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
}
# Hold both resets inactive, since a reset during shift would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports s_pix_tready]
set_load 0.030 [get_ports {m_score_tdata[*] m_score_tvalid m_score_tlast m_score_tuser}]
set_load 0.010 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Scan ports
# The tester side has no budget of its own, so each scan port gets 30% of the period.
set core_edge [at_mean_arrival clk_core]
set scan_budget [expr {0.3 * $shift_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
if {$scan_capture} {
    # Scan enable switches between shift and capture once a tester cycle, so it reaches every scan multiplexer within the period.
    set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}

# Functional ports, which toggle but carry nothing during shift
set core_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser m_score_tready}]
set core_outputs [get_ports {s_pix_tready m_score_tdata[*] m_score_tvalid m_score_tlast m_score_tuser}]
set_input_delay {*}$core_edge -max 3.2 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 3.2 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs
