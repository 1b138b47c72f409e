# Physical flow through detailed placement

FLOW_DIR ?= build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_SETUP := flow/settings.tcl flow/load.tcl constraints/colonsay_had_func.sdc constraints/colonsay_had_shift.sdc
SIGNOFF_CONFIG := signoff/colonsay_had.toml
PLACED := $(FLOW_DIR)/6_placed.odb

.PHONY: floorplan scan-swap grid global-place scan-stitch placed flow-check flow-timing flow-picture \
        flow-congestion flow-ci flow-check-fault check-floorplan check-floorplan-fault early flow-clean

# Run one stage script from the previous checkpoint and keep its log
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# Stages
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETUP)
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

$(PLACED): $(FLOW_DIR)/5_stitch.odb flow/detail_place.tcl
	$(call run_stage,detail_place)
	@grep -E "^Design area|^worst slack|^tns" $(FLOW_LOGS)/detail_place.log

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan.odb
grid: $(FLOW_DIR)/3_grid.odb
global-place: $(FLOW_DIR)/4_global.odb
scan-stitch: $(FLOW_DIR)/5_stitch.odb
placed: $(PLACED)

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
flow-timing: $(PLACED) flow/report_placed.tcl
	@for mode in func shift; do \
	    REPORT_MODE=$$mode $(PNR) flow/report_placed.tcl > $(FLOW_LOGS)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/timing_$$mode.log; exit 1; }; \
	    grep "^placed" $(FLOW_LOGS)/timing_$$mode.log; \
	done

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

# Synthesis through detailed placement with its checks, as run on every landing
flow-ci: $(PLACED) flow-check flow-timing

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: $(PLACED)
	@$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log | grep -E "^check floorplan|^  (pass|FAIL|note)"; \
	    exit $${PIPESTATUS[0]}

# Show that the floorplan check catches a flipped SRAM and a misplaced pin
check-floorplan-fault: $(PLACED)
	@FLOORPLAN_CASE=tests/cases/floorplan_fault.tcl $(PNR) flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_fault.log 2>&1; \
	    status=$$?; grep "FAIL" $(FLOW_LOGS)/check_floorplan_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "lane 1 SRAM R0" $(FLOW_LOGS)/check_floorplan_fault.log; then \
	        echo "check floorplan fault: caught"; else echo "check floorplan fault: NOT caught"; exit 1; fi

# Sign-off's early checks on the placed design
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_placed.def

flow-clean:
	rm -rf $(FLOW_DIR)/[1-6]_* $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/scan_chains.txt
