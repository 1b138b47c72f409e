# Flow settings

# Kit, as the platform gives it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
# The SRAM's Liberty gives A_DOUT's max_capacitance as 6.4e-14 in picofarads, which repair takes as a limit that every load breaks, so
# it buffered all 512 read data pins. Its delay tables end at 0.064 pF, the limit meant: the flow reads run-time copies with that figure.
set sram_lib_dir $::env(FLOW_DIR)/lib
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Build folder and constraints
set build $::env(FLOW_DIR)
set func_sdc constraints/colonsay_had_func.sdc
set shift_sdc constraints/colonsay_had_shift.sdc

# Floorplan
set utilization 0.46
set aspect 1.6
# Allow 10% of the cell area for the clock tree, repair and antenna diodes: routing at the first outline grew the cells from 1,802,971 to 1,979,250 um2 (9.8%)
set tree_and_repair 0.10
set die_margin {10.08 11.34}
set macro_halo {6.0 12.0}
# The middle SRAMs stand back to back 6 um apart, as far as the SRAMs stand from the cells beside them.
# At 2 um, sign-off's black box of each SRAM kept the array n-wells that face the other without their taps, and NW.b1 then marked every column.
set sram_gap 6.0
set signal_layers Metal2-Metal5
set pin_layers {Metal3 Metal4}

# Grid
# The Metal5 pitch is eight rows, under the 38.8 um over which each SRAM's VDD! stripes run, so every SRAM meets a strap of each net.
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 30.24
set strap5_offset 1.89
set strap_top_width 5.0
set strap_top_pitch 80.0
set strap_top_offset 20.0

# Placement
set place_density 0.62

# Spare cells for metal-only ECOs, in groups of one mix, each gate input on a tie cell of its group and each output open
set spare_prefix spare_
set spare_mix {sg13g2_sdfrbp_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
               sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_buf_4 1}
# The inverters and the buffer sit on the group's tie-high, so that an ECO finds a 1 in every group by metal alone
# (a NAND2 used as an inverter, a MUX2's select); every other input and the flops' data, scan and reset pins sit on tie-lows.
set spare_high_masters {sg13g2_inv_1 sg13g2_buf_4}
set spare_tie_fanout 8
# One group at each lane's registers and at each spine unit, the rest on a grid where the cells leave room
set spare_groups 50
set spare_units {
    slot_decoder  {^u_slot_decoder\.}
    tree          {^u_tree\.}
    score         {^u_score\.}
    update_engine {^u_update_engine\.}
    rsqrt         {^u_rsqrt\.}
    output        {^u_output\.}
    intake        {^u_intake\.}
    register_port {^u_config\.(?!u_[a-z]+_sync\.)}
    synchronizers {^(u_core_reset_sync|u_cfg_reset_sync|u_status_reset_sync|u_config\.u_[a-z]+_sync)\.}
}
set spare_unit_clocks {register_port clk_cfg}
set spare_grid_pitch 300.0
set spare_grid_window 60.0
set spare_grid_density 0.75
set spare_grid_least 0.1
set spare_grid_clearance 150.0

# Scan
set scan_chains 8
set lockup_master sg13g2_dllrq_1
# Liberty's fanout limit of 8 binds the scan enable tree as it binds the clock trees.
set scan_enable_fanout 8
# Each tree buffer is the smallest of these whose drive resistance times its load stays within 0.2 ns at the slow corner, so small cells
# serve the short leaf nets and sg13g2_buf_16 the nets across the die. At 0.4 ns most leaves took sg13g2_buf_1 and the tree 3.7 ns on
# placement estimates, near the 4.35 ns that the flow's timing of scan_en at the core clock leaves.
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_rc 0.2
# The latest hold requirement at a scan enable lay 0.17 ns after the port's earliest arrival in release 1.1 (fast corner, routed),
# from the registers' clock spread, so the tree takes at least 0.3 ns there with ideal clocks.
set scan_enable_hold_delay 0.3
set scan_enable_delay_cell sg13g2_dlygate4sd3_1

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so every level of the tree keeps to it.
set clock_fanout 8
set clock_skew 0.2
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_match 0.1
set clock_match_buffer sg13g2_buf_4
# Clock gates stand ahead of their registers in the tree: on the first 160 MHz layout the lane and update engine gates led their
# 1,119 to 1,582 registers by 1.22 to 1.44 ns, and the synthesized gates theirs by 0.31 to 0.35 ns. Until the tree is built,
# each gate's clock pin takes that lead as a negative latency, so that its enable is timed at the gate's earlier clock.
set unit_gate_lead 1.2
set unit_gate_pattern {*u_clock_gate.u_cell *u_engine_clock_gate.u_cell}
set gate_lead 0.3
set hold_margin 0.05
# The SRAM's input hold reaches 1 ns at the slow corner, so its inputs keep a wider margin than the registers'.
set sram_hold_margin 0.1

# Routing
# The routed repair extracts nominal wires, while sign-off's slow corner takes their capacitance 1.12 times. On the 160 MHz
# layouts sign-off read up to 0.29 ns less setup slack than the repair on the same routes, where a weak cell drives a long
# wire at a 1 ns slew, so the repair aims at 0.4 ns.
set eco_setup_margin 0.4
set global_adjustment {Metal2 0.55 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
