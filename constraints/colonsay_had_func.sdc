# Colonsay-HAD functional mode

# The grade sets the clk_core period: 160 (6.25 ns), the grade that the layout
# is closed at, and 140 (7.142 ns), the requirements' limit. Each sign-off
# configuration names its grade among its mode variables (HAD_GRADE); the
# flow, synthesis and the views take it from make's FLOW_GRADE. A missing or
# unknown grade stops the read.
set grade_periods {160 6.25 140 7.142}
if {[info exists ::HAD_GRADE]} {
    set grade $::HAD_GRADE
} elseif {[info exists ::env(HAD_GRADE)]} {
    set grade $::env(HAD_GRADE)
} else {
    error "colonsay_had_func.sdc: no grade given (HAD_GRADE is one of [dict keys $grade_periods])"
}
if {![dict exists $grade_periods $grade]} {
    error "colonsay_had_func.sdc: unknown grade '$grade' (HAD_GRADE is one of [dict keys $grade_periods])"
}
set core_period [dict get $grade_periods $grade]
set cfg_period 20.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan enable and test mode off, since the functional mode never shifts or bypasses. Test mode is static, set before a test and held through it, so its paths are timed in no mode; scan enable is timed in the capture mode. The flow leaves both free so that it repairs the shift paths.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Bound the test controls' paths into clk_cfg's registers as synchronous ones, with both clocks' insertion delay, since the tester clocks the two in phase. The crossing bound below would count clk_core's insertion delay, which the ports' budget carries, and leave out clk_cfg's.
    set_max_delay $core_period -from [get_ports {scan_en test_mode}] -to [get_clocks clk_cfg]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports s_pix_tready]
set_load 0.030 [get_ports {m_score_tdata[*] m_score_tvalid m_score_tlast m_score_tuser}]
set_load 0.010 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Pixel stream
set core_edge [at_mean_arrival clk_core]
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$core_edge -max 2.9 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 2.9 [get_ports s_pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_pix_tready]

# Score stream
set score_outputs [get_ports {m_score_tdata[*] m_score_tvalid m_score_tlast m_score_tuser}]
set_output_delay {*}$core_edge -max 3.2 $score_outputs
set_output_delay {*}$core_edge -min 0.0 $score_outputs
set_input_delay {*}$core_edge -max 3.2 [get_ports m_score_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_score_tready]

# Register port
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# Scan ports
# The tester side has no budget of its own, so each scan port gets 30% of the grade's period.
set scan_budget [expr {0.3 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_edge 0.0 [get_ports rst_cfg_n]
# Synthesis sets reset_bound to 0: behind this exception it takes no register enable into a clock gate.
if {![info exists ::reset_bound] || $::reset_bound} {
    # Bound the asynchronous reset inputs to one clk_core period. Each is released through a synchronizer in every domain that it resets, so no hold check applies.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
    # Skip hold on the asynchronous reset inputs, whose release is synchronized.
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}

# Crossings between clk_core and clk_cfg
# Bound every crossing to one clk_core period. Each one ends in a synchronizer or in a register loaded under a synchronized handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Bound the crossings back from clk_cfg alike, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Skip hold across the asynchronous clocks, where no fixed phase exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Skip hold back from clk_cfg, for the same reason.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
