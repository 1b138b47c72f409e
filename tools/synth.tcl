# Synthesis of colonsay_had

set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set_thread_count $::env(THREADS)

# Read the slow corner, cells before the SRAM
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Read the RTL
read_rtl -top colonsay_had {*}$::env(SYNTH_FILES)

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# Keep the instantiated clock gates, some of which are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Gate the clocks of register groups that share an enable
# The gate cell is free for this alone, since the mapper takes no logic from a clock gate. The layout ties each inferred gate's SCE to test_mode.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 16

# Constrain the functional mode, without the reset's max-delay exception, behind
# which gatesyn infers no clock gate (SEQ-011); the layout and sign-off keep it
set ::reset_bound 0
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim the lanes' multiplier first stage 0.3 ns inside the period, since once the control is decoded in the spine its
# carry-save rows from the SRAM read register are the block's longest paths at 160 MHz (+0.10 ns routed, the next group +0.16)
set_path_margin 0.3 -to [get_cells -hierarchical {*product_sum_q* *product_carry_q*}]

# Build
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/synth.v
