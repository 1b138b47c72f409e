# Physical flow from floorplan to GDS and hand-off views

FLOW_DIR ?= build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_SETUP := flow/settings.tcl flow/load.tcl constraints/colonsay_had_func.sdc constraints/colonsay_had_shift.sdc \
    constraints/colonsay_had_capture.sdc
SIGNOFF_CONFIG := signoff/colonsay_had_160.toml
PLACED := $(FLOW_DIR)/6_placed.odb

.PHONY: sram-lead sram-lead-fault floorplan scan-swap grid global-place scan-stitch scan-enable-tree placed cts global-route route eco final gds views \
        clock-report scan-enable-report release-views signoff signoff-timing wells wells-fault model-check model-check-fault power-sources flow-check flow-timing flow-picture flow-picture-routed \
        flow-congestion flow-groups flow-ci flow-check-fault check-floorplan check-floorplan-fault electrical-fault early flow-clean

# Run one stage script from the previous checkpoint and keep its log
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# Run-time copies of the SRAM's slow and fast Liberty, with A_DOUT's capacitance limit in the library's unit
LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(FLOW_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(FLOW_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

$(FLOW_DIR)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@
	@[ "$$(grep -c 'max_capacitance : 0.064 ;' $@)" = 1 ] || { echo "sram liberty: A_DOUT's limit not found once in $<"; exit 1; }
	@echo "sram liberty: $@ with A_DOUT's max_capacitance at 0.064 pF"

# Stages
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETUP) $(SRAM_LIBS)
	$(call run_stage,floorplan)
	@grep -E "^outline|^macro" $(FLOW_LOGS)/floorplan.log

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,scan_swap)
	@grep "^scan swap" $(FLOW_LOGS)/scan_swap.log

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_scan.odb flow/grid.tcl
	$(call run_stage,grid)

$(FLOW_DIR)/4_global.odb: $(FLOW_DIR)/3_grid.odb flow/global_place.tcl
	$(call run_stage,global_place)
	@grep -E "^Design area|^worst slack|^tns" $(FLOW_LOGS)/global_place.log

$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/4_global.odb flow/scan_stitch.tcl flow/scan_trace.tcl
	$(call run_stage,scan_stitch)
	@grep "^scan stitch" $(FLOW_LOGS)/scan_stitch.log

$(FLOW_DIR)/5_scan_enable.odb: $(FLOW_DIR)/5_stitch.odb flow/scan_enable_tree.tcl
	$(call run_stage,scan_enable_tree)
	@grep "^scan enable tree" $(FLOW_LOGS)/scan_enable_tree.log

$(PLACED): $(FLOW_DIR)/5_scan_enable.odb flow/detail_place.tcl flow/spare_cells.tcl flow/scan_trace.tcl
	$(call run_stage,detail_place)
	@grep -E "^Design area|^worst slack|^tns" $(FLOW_LOGS)/detail_place.log

# Bounds on the SRAM clock lead at the grade's period, from the SRAM's and the cells' Liberty
SRAM_LEAD := $(FLOW_DIR)/sram_lead.tcl

$(SRAM_LEAD): flow/sram_lead.py $(FUNC_SDC)
	@mkdir -p $(FLOW_DIR)
	@python3 flow/sram_lead.py --period $$(HAD_GRADE=$(FLOW_GRADE) tclsh <(echo 'proc create_clock {args} {}; proc get_ports {args} {}'; \
	        sed -n '1,/^set core_period/p' $(FUNC_SDC); echo 'puts $$core_period')) \
	    --sram-slow $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --sram-fast $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
	    --cells-slow $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --cells-fast $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    --output $@

# Show that the bounds fail at a period too short for the SRAM's read path and input setup together
sram-lead-fault: flow/sram_lead.py
	@mkdir -p $(FLOW_LOGS)
	@python3 flow/sram_lead.py --period 3.0 \
	    --sram-slow $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --sram-fast $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
	    --cells-slow $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --cells-fast $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    > $(FLOW_LOGS)/sram_lead_fault.log 2>&1; status=$$?; grep "FAIL" $(FLOW_LOGS)/sram_lead_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "FAIL, no lead meets all three at 3.000 ns" $(FLOW_LOGS)/sram_lead_fault.log; then \
	        echo "sram lead fault: caught"; else echo "sram lead fault: NOT caught"; exit 1; fi

$(FLOW_DIR)/7_cts.odb: $(PLACED) flow/cts.tcl flow/clock_trace.tcl flow/electrical.tcl $(SRAM_LEAD)
	$(call run_stage,cts)
	@grep -E "^cts: .*lead|^clk_cfg|^Design area|^worst slack|^tns" $(FLOW_LOGS)/cts.log

$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/7_cts.odb flow/global_route.tcl flow/clock_trace.tcl flow/electrical.tcl
	$(call run_stage,global_route)
	@grep -E "^global route|^clk_cfg|GRT-9010|^Design area|^worst slack|^tns" $(FLOW_LOGS)/global_route.log

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/8_global_route.odb flow/detail_route.tcl
	$(call run_stage,detail_route)
	@grep -E "^detail route|violations|^Design area" $(FLOW_LOGS)/detail_route.log | tail -5

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_route.odb flow/eco.tcl flow/clock_trace.tcl flow/electrical.tcl
	$(call run_stage,eco)
	@grep -E "^eco|^clk_cfg|^worst slack|^tns|violations|^Design area" $(FLOW_LOGS)/eco.log

# Final database, DEF and netlist, then the GDS merged from the kit's cell layouts
FINAL := $(FLOW_DIR)/final/colonsay_had
VIEWS := $(FLOW_DIR)/views

$(FINAL).def: $(FLOW_DIR)/10_eco.odb flow/final.tcl
	$(call run_stage,final)
	@grep "^final" $(FLOW_LOGS)/final.log

$(FINAL).gds: $(FINAL).def flow/gds.py
	@echo "flow: gds"
	@GDS_DEF=$(FINAL).def GDS_OUT=$@ $(PIN) klayout -b -r flow/gds.py > $(FLOW_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep "^gds" $(FLOW_LOGS)/gds.log

# Hand-off views, one corner a session, timed from an SDC without the driving cells
$(VIEWS)/colonsay_had_func_model.sdc: $(FUNC_SDC) $(FLOW_DIR)/final/colonsay_had.def
	@mkdir -p $(VIEWS)
	@grep -v "set_driving_cell" $(FUNC_SDC) > $@
	@cp constraints/colonsay_had_func.sdc constraints/colonsay_had_shift.sdc constraints/colonsay_had_capture.sdc $(VIEWS)/
	@cp $(FINAL).v $(VIEWS)/colonsay_had.v

# Each view's first line names the commit that last changed the sources, and says so where they have changes since
RELEASE_SOURCES := rtl constraints flow tools design.json ':!*.rst'
VIEW_COMMIT = $(shell git log -1 --format=%h --abbrev=12 -- $(RELEASE_SOURCES))$(if $(shell git status --porcelain -- $(RELEASE_SOURCES)), with uncommitted changes)
VIEW_HEADER = Generated by 'make views' from the sources of commit $(VIEW_COMMIT); do not edit.

$(VIEWS)/colonsay_had_%.lib: $(VIEWS)/colonsay_had_func_model.sdc flow/views.tcl
	@echo "flow: views at the $* corner"
	@VIEW_CORNER=$* $(PNR) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }
	@grep "^views" $(FLOW_LOGS)/views_$*.log
	@sed -i "1s|^/\* generated-by: .*|/* $(VIEW_HEADER) */|" $@
	@if [ $* = slow ]; then sed -i "1s|^# generated-by: .*|# $(VIEW_HEADER)|" $(VIEWS)/colonsay_had.lef; fi
	@head -1 $@

# Clock tree figures at both corners, on estimated wires after the tree and on extracted ones at the end
clock-report: $(FLOW_DIR)/7_cts.odb $(VIEWS)/colonsay_had_slow.lib $(VIEWS)/colonsay_had_fast.lib flow/clock_report.tcl
	@for corner in slow fast; do \
	    REPORT_STAGE=7_cts REPORT_CORNER=$$corner $(PNR) flow/clock_report.tcl > $(FLOW_LOGS)/clocks_cts_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/clocks_cts_$$corner.log; exit 1; }; \
	    grep "^clocks" $(FLOW_LOGS)/clocks_cts_$$corner.log; \
	    REPORT_STAGE=final/colonsay_had REPORT_CORNER=$$corner REPORT_SPEF=$(VIEWS)/colonsay_had_$$corner.spef \
	        $(PNR) flow/clock_report.tcl > $(FLOW_LOGS)/clocks_final_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/clocks_final_$$corner.log; exit 1; }; \
	    grep "^clocks" $(FLOW_LOGS)/clocks_final_$$corner.log; \
	done

# Check the Liberty models against the routed block's own port timing, a corner a session each
MODEL_DIR := $(FLOW_DIR)/model_check
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) $(PNR) flow/model_check.tcl

model-check: $(VIEWS)/colonsay_had_slow.lib $(VIEWS)/colonsay_had_fast.lib flow/model_check.tcl
	@mkdir -p $(MODEL_DIR)
	@status=0; for corner in slow fast; do \
	    MODEL_SIDE=block MODEL_CORNER=$$corner $(MODEL_RUN) > $(MODEL_DIR)/block_$$corner.log 2>&1 \
	        || { tail -20 $(MODEL_DIR)/block_$$corner.log; exit 1; }; \
	    MODEL_SIDE=model MODEL_CORNER=$$corner $(MODEL_RUN) > $(MODEL_DIR)/model_$$corner.log 2>&1 || status=1; \
	    grep "^model check" $(MODEL_DIR)/model_$$corner.log || { tail -20 $(MODEL_DIR)/model_$$corner.log; status=1; }; \
	done; exit $$status

# Show that the model check fails on a copy of the slow model whose m_score_tvalid is 0.1 ns late
model-check-fault: model-check tests/cases/damage_model.py
	@python3 tests/cases/damage_model.py $(VIEWS)/colonsay_had_slow.lib $(MODEL_DIR)/damaged_slow.lib m_score_tvalid 0.1
	@MODEL_SIDE=model MODEL_CORNER=slow MODEL_LIB=$(MODEL_DIR)/damaged_slow.lib MODEL_REPORT=fault_slow.rpt $(MODEL_RUN) \
	    > $(MODEL_DIR)/model_fault.log 2>&1; status=$$?; grep "^model check" $(MODEL_DIR)/model_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "^m_score_tvalid .*FAIL" $(MODEL_DIR)/fault_slow.rpt; then \
	        echo "model check fault: caught"; else echo "model check fault: NOT caught"; exit 1; fi

# Scan enable tree at both corners: cells and fanout by level, latest and earliest arrival and slacks in the capture mode
scan-enable-report: $(VIEWS)/colonsay_had_slow.lib $(VIEWS)/colonsay_had_fast.lib flow/scan_enable_report.tcl
	@for corner in slow fast; do \
	    REPORT_CORNER=$$corner $(PNR) flow/scan_enable_report.tcl > $(FLOW_LOGS)/scan_enable_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/scan_enable_$$corner.log; exit 1; }; \
	    grep "^scan enable" $(FLOW_LOGS)/scan_enable_$$corner.log; \
	done

# Copy the views of the release into release/; sources with uncommitted changes are refused
RELEASE_VIEWS := colonsay_had.lef colonsay_had_slow.lib colonsay_had_fast.lib

release-views: views
	@if [ -n "$$(git status --porcelain -- $(RELEASE_SOURCES))" ]; then \
	    echo "release views: the sources have uncommitted changes"; git status --short -- $(RELEASE_SOURCES); exit 1; fi
	@mkdir -p release
	@for view in $(RELEASE_VIEWS); do \
	    cp $(VIEWS)/$$view release/$$view; echo "release views: release/$$view, $$(head -1 release/$$view)"; \
	done

eco: $(FLOW_DIR)/10_eco.odb
final: $(FINAL).def
gds: $(FINAL).gds
views: $(VIEWS)/colonsay_had_slow.lib $(VIEWS)/colonsay_had_fast.lib

# Sign-off of the layouts at both grades, from synthesis to GDS, with the release bars (SIGNOFF_BARS= for a plain
# run): the configurations run in turn, each with THREADS threads, its log in build/signoff-logs and its peak memory
# sampled, then the project's own checks on the layout: scan shift, four states, the floorplan check on the final
# database, the spare report, the model check and the wells rules on the whole GDS
# Side by side the two sign-offs of release 3.0 needed more than the 47 GB of a 15-core machine, and the kernel
# stopped one of them; alone each used at most 27 GB.
SIGNOFF_BARS ?= --release
SIGNOFF_CONFIGS := signoff/colonsay_had_160.toml signoff/colonsay_had.toml
SIGNOFF_LOGS := $(BUILD)/signoff-logs

signoff:
	@$(MAKE) --no-print-directory gds views
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	    for config in $(SIGNOFF_CONFIGS); do \
	        name=$$(basename $$config .toml); \
	        echo "== signoff run $$config $(SIGNOFF_BARS)"; \
	        python3 flow/peak_memory.py --label $$name -- signoff run $$config -j $(THREADS) $(SIGNOFF_BARS) \
	            > $(SIGNOFF_LOGS)/$$name.log 2>&1 || status=1; \
	        cat $(SIGNOFF_LOGS)/$$name.log; \
	    done; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    $(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=final/colonsay_had || status=1; \
	    $(MAKE) --no-print-directory spare-report SPARE_STAGE=final/colonsay_had || status=1; \
	    $(MAKE) --no-print-directory model-check || status=1; \
	    $(MAKE) --no-print-directory wells || status=1; \
	    exit $$status

# The kit's wells rules on the whole GDS, the SRAMs' own layout included, which sign-off keeps as black boxes
KLAYOUT_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
WELLS_DIR := $(FLOW_DIR)/wells

wells: $(FINAL).gds flow/wells.py
	@mkdir -p $(WELLS_DIR)
	@$(PIN) $(KLAYOUT_PYTHON) flow/wells.py $(FINAL).gds colonsay_had $(WELLS_DIR)/wells.lyrdb

# Show that the wells check fails on two untapped n-wells 1.0 um apart
wells-fault: flow/wells.py tests/cases/wells_fault.py
	@mkdir -p $(WELLS_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/wells_fault.py $(WELLS_DIR)/fault.gds
	@$(PIN) $(KLAYOUT_PYTHON) flow/wells.py $(WELLS_DIR)/fault.gds wells_fault $(WELLS_DIR)/fault.lyrdb \
	    > $(WELLS_DIR)/fault.log 2>&1; status=$$?; grep -E "NW.b1|^wells" $(WELLS_DIR)/fault.log; \
	    if [ $$status -ne 0 ] && grep -Eq "^  NW.b1 +[1-9][0-9]* markers" $(WELLS_DIR)/fault.log; then \
	        echo "wells fault: caught"; else echo "wells fault: NOT caught"; exit 1; fi

# Write the supply feed points where the chip's assumed TopMetal2 straps cross the TopMetal1 straps
power-sources: $(FINAL).def signoff/power_sources.py
	python3 signoff/power_sources.py $(FINAL).def signoff/colonsay_had.power.toml

# Sign-off's timing checks alone, between layouts
signoff-timing: $(FINAL).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff-timing

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan.odb
grid: $(FLOW_DIR)/3_grid.odb
global-place: $(FLOW_DIR)/4_global.odb
scan-stitch: $(FLOW_DIR)/5_stitch.odb
scan-enable-tree: $(FLOW_DIR)/5_scan_enable.odb
placed: $(PLACED)
sram-lead: $(SRAM_LEAD)
cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb

# Hold the placed design to its constraints, macros and supplies; a constraint that matches nothing fails too
flow-check: $(PLACED)
	@for mode in flow func shift; do \
	    CHECK_MODE=$$mode $(PNR) flow/check_flow.tcl > $(FLOW_LOGS)/check_$$mode.log 2>&1; status=$$?; \
	    grep -E "^flow check|^  (pass|FAIL)" $(FLOW_LOGS)/check_$$mode.log; \
	    if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing|no matches)" $(FLOW_LOGS)/check_$$mode.log; then \
	        echo "flow check ($$mode): FAIL, a constraint matches nothing"; exit 1; fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Show that the flow check catches a constraint on no object, an unconstrained input, overlapping SRAMs and an open supply pin
flow-check-fault: $(PLACED)
	@FLOW_CASE=tests/cases/flow_fault.tcl CHECK_MODE=flow $(PNR) flow/check_flow.tcl > $(FLOW_LOGS)/check_flow_fault.log 2>&1; \
	    status=$$?; grep -E "FAIL|not found" $(FLOW_LOGS)/check_flow_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "not found" $(FLOW_LOGS)/check_flow_fault.log \
	        && [ $$(grep -c "^  FAIL" $(FLOW_LOGS)/check_flow_fault.log) -ge 3 ]; then \
	        echo "flow check fault: caught"; else echo "flow check fault: NOT caught"; exit 1; fi

# Report placed timing at the slow corner in both modes
flow-timing: $(PLACED) flow/report_placed.tcl flow/electrical.tcl
	@for mode in func shift; do \
	    REPORT_MODE=$$mode $(PNR) flow/report_placed.tcl > $(FLOW_LOGS)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/timing_$$mode.log; exit 1; }; \
	    grep "^placed" $(FLOW_LOGS)/timing_$$mode.log; \
	done

# Count the setup endpoints within 0.3 ns of failing by unit and register group, with the worst path of each
flow-groups: $(PLACED) flow/report_groups.tcl
	@$(PNR) flow/report_groups.tcl > $(FLOW_LOGS)/groups.log 2>&1 || { tail -20 $(FLOW_LOGS)/groups.log; exit 1; }
	@grep "^groups" $(FLOW_LOGS)/groups.log

# Route the placed design globally to see where it crowds
flow-congestion: $(PLACED) flow/congestion.tcl
	@$(PNR) flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1 || { tail -20 $(FLOW_LOGS)/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/congestion.log

# Draw the placed layout
flow-picture: runs/layout_placed.png

runs/layout_placed.png: $(PLACED) flow/picture.tcl
	@echo "flow: picture"
	@PICTURE_DEF=$(FLOW_DIR)/6_placed.def PICTURE_PNG=$@ $(VIEWER) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	@ls -l $@

# Draw the routed layout, each lane's registers in a colour of their own
flow-picture-routed: runs/layout_routed.png

runs/layout_routed.png: $(FINAL).def flow/picture_routed.py
	@echo "flow: routed picture"
	@PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ $(PIN) klayout -b -r flow/picture_routed.py > $(FLOW_LOGS)/picture_routed.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/picture_routed.log; exit 1; }
	@ls -l $@

# Synthesis through detailed placement with its checks, as run on every landing
flow-ci: $(PLACED) flow-check flow-timing

# Hold the placed design and the flow's settings to the floorplan and scan targets, or a later stage named by
# FLOORPLAN_STAGE (9_route, 10_eco or final/colonsay_had)
FLOORPLAN_STAGE ?= 6_placed
FLOORPLAN_DB := $(if $(filter final/colonsay_had,$(FLOORPLAN_STAGE)),$(FINAL).def,$(FLOW_DIR)/$(FLOORPLAN_STAGE).odb)
FLOORPLAN_LOG := $(FLOW_LOGS)/check_floorplan_$(subst /,_,$(FLOORPLAN_STAGE))

check-floorplan: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_LOGS)
	@FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(FLOORPLAN_LOG).log \
	    | grep -E "^check floorplan|^  (pass|FAIL|note)"; exit $${PIPESTATUS[0]}

# Show that the floorplan check catches a flipped SRAM, a misplaced pin, a scan enable buffer over its fanout and a
# scan chain cut in the middle
check-floorplan-fault: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_LOGS)
	@FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_CASE=tests/cases/floorplan_fault.tcl $(PNR) flow/check_floorplan.tcl \
	    > $(FLOORPLAN_LOG)_fault.log 2>&1; \
	    status=$$?; grep -E "FAIL|fault" $(FLOORPLAN_LOG)_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "lane 1 SRAM R0" $(FLOORPLAN_LOG)_fault.log \
	        && grep -Eq "FAIL  scan_en reaches .* fanout (9|[1-9][0-9]) at most" $(FLOORPLAN_LOG)_fault.log \
	        && grep -Eq "FAIL  chain 2: .*the link after .* reaches no scan input or port" $(FLOORPLAN_LOG)_fault.log \
	        && grep -q "FAIL  each of .* scan flops on exactly one chain" $(FLOORPLAN_LOG)_fault.log; then \
	        echo "check floorplan fault: caught"; else echo "check floorplan fault: NOT caught"; exit 1; fi

# Show that the electrical report prints an SRAM read data pin loaded past 64 fF and an inverter loaded past its own
# limit as violations
ELECTRICAL_LOG := $(FLOW_LOGS)/electrical_fault.log

electrical-fault: $(PLACED) flow/electrical.tcl tests/cases/electrical_fault.tcl
	@mkdir -p $(FLOW_LOGS)
	@$(PNR) tests/cases/electrical_fault.tcl > $(ELECTRICAL_LOG) 2>&1 || { tail -20 $(ELECTRICAL_LOG); exit 1; }
	@grep -E "^electrical fault|^SRAM read data|^max capacitance:|^[^ ]+ +[0-9.]+\.[0-9]{4} .*VIOLATED" $(ELECTRICAL_LOG)
	@sram='^g_lane\[0\]\.u_lane\.u_sram\.u_macro/A_DOUT\[0\] +0\.0640 +0\.[0-9]+ +-0\.[0-9]+ \(VIOLATED\)$$'; \
	    inverter="^$$(sed -n 's|^electrical fault: inverter \(.*\) loaded$$|\1|p' $(ELECTRICAL_LOG)) .*(VIOLATED)$$"; \
	    sed -n '/^electrical fault: as placed/,/^electrical fault: with/p' $(ELECTRICAL_LOG) > $(ELECTRICAL_LOG).before; \
	    sed -n '/^electrical fault: with/,$$p' $(ELECTRICAL_LOG) > $(ELECTRICAL_LOG).after; \
	    if grep -Eq "$$sram" $(ELECTRICAL_LOG).after && ! grep -Eq "$$sram" $(ELECTRICAL_LOG).before \
	        && grep -q "$$inverter" $(ELECTRICAL_LOG).after && ! grep -q "$$inverter" $(ELECTRICAL_LOG).before; then \
	        echo "electrical fault: caught"; else echo "electrical fault: NOT caught"; exit 1; fi

# Sign-off's early checks on the placed design
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_placed.def

flow-clean:
	rm -rf $(FLOW_DIR)/[1-9]_* $(FLOW_DIR)/10_* $(FLOW_DIR)/final $(FLOW_DIR)/views $(FLOW_DIR)/logs $(FLOW_DIR)/reports \
	    $(FLOW_DIR)/scan_chains.txt

# Spare groups: cells, places and ties, and each lane's and unit's nearest group, on the stage SPARE_STAGE names
SPARE_STAGE ?= final/colonsay_had
# A list of the spares that an ECO has put to use, whose inputs are then not judged
SPARE_USED ?=
SPARE_DB := $(FLOW_DIR)/$(SPARE_STAGE).odb
SPARE_LOG := $(FLOW_LOGS)/spares_$(subst /,_,$(SPARE_STAGE))

.PHONY: spare-report spare-report-fault

spare-report: $(SPARE_DB) flow/spare_report.tcl
	@mkdir -p $(FLOW_LOGS)
	@SPARE_STAGE=$(SPARE_STAGE) SPARE_USED=$(SPARE_USED) $(PNR) flow/spare_report.tcl 2>&1 | tee $(SPARE_LOG).log \
	    | grep -E "^spare report|^  FAIL"; exit $${PIPESTATUS[0]}

# Show that the spare check fails on an input moved to another group's tie, an input on the wrong tie level, an open
# input, a spare flop clocked from a clock gate or from the other domain, and a group short of a cell
spare-report-fault: $(SPARE_DB) flow/spare_report.tcl tests/cases/spare_fault.tcl
	@mkdir -p $(FLOW_LOGS)
	@SPARE_STAGE=$(SPARE_STAGE) SPARE_CASE=tests/cases/spare_fault.tcl $(PNR) flow/spare_report.tcl > $(SPARE_LOG)_fault.log 2>&1; \
	    status=$$?; grep -E "FAIL" $(SPARE_LOG)_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "FAIL  spare_lane0_nand2_1_0/A on spare_lane1_low_0, not on a tie of lane0" $(SPARE_LOG)_fault.log \
	        && grep -q "FAIL  spare_tree_nor2_1_1/B on sg13g2_tiehi spare_tree_tiehi_0, not on a sg13g2_tielo" $(SPARE_LOG)_fault.log \
	        && grep -q "FAIL  spare_intake_nor2_1_2/B on no net" $(SPARE_LOG)_fault.log \
	        && grep -q "FAIL  spare_score_sdfrbp_1_0/CLK from cell" $(SPARE_LOG)_fault.log \
	        && grep -q "FAIL  spare_register_port_sdfrbp_1_1/CLK from port clk_core, not from port clk_cfg" $(SPARE_LOG)_fault.log \
	        && grep -Eq "FAIL  group grid_[0-9]+_[0-9]+ holds 27 cells, not the mix of 28" $(SPARE_LOG)_fault.log; then \
	        echo "spare report fault: caught"; else echo "spare report fault: NOT caught"; exit 1; fi

# The same on the placed database, as run on every landing
.PHONY: spare-placed spare-placed-fault
spare-placed: $(PLACED)
	@$(MAKE) --no-print-directory spare-report SPARE_STAGE=6_placed
spare-placed-fault: $(PLACED)
	@$(MAKE) --no-print-directory spare-report-fault SPARE_STAGE=6_placed
