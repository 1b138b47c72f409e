# Flow settings

# Kit, as the platform gives it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_script $platform/setRC.tcl
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Build folder and constraints
set build $::env(FLOW_DIR)
set func_sdc constraints/colonsay_had_func.sdc
set shift_sdc constraints/colonsay_had_shift.sdc

# Floorplan
set utilization 0.46
set aspect 1.6
# Allow 18% of the cell area for the clock tree and repair, which took 15 to 20% on this kit
set tree_and_repair 0.18
set die_margin {10.08 11.34}
set macro_halo {6.0 12.0}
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

# Scan
set scan_chains 8
set lockup_master sg13g2_dllrq_1
