# Release 3.1.1: a metal-only ECO on release 3.1's routed database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SYNTH := $(ECO_DIR)/synth/synth.v

.PHONY: eco-sources eco-synth

# Copy the RTL, model and testbench and apply the patches in order
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find rtl model tb -type f)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -N -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: applied $$patch"; \
	done
	@for file in $(ECO_RTL); do \
	    [ -f $$file ] || { echo "eco: $(ECO_DESIGN) names $$file, which the copy does not hold"; exit 1; }; \
	done
	@touch $@

# The rules below are left out of the second make that the ECO's views and checks run on its own folder
ifneq ($(FLOW_DIR),$(ECO_DIR))

# Synthesize the patched RTL with release 3.1's script
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/patched $(ECO_DESIGN) tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@echo "eco synthesis: $(words $(ECO_RTL)) patched files"
	@SYNTH_DIR=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(@D)/synth.log
	@$(GRADE_ENV) tclsh tools/synth_table.tcl $(@D)/cells.rpt $(@D)/synthesis.rst

include eco/verify.mk

# Layout


# The patched RTL's register port nets by function, on release 3.1's routed netlist, and the layers of each
ECO_START := $(FLOW_DIR)/final/colonsay_had
ECO_FINAL := $(ECO_DIR)/final/colonsay_had
ECO_LOGS := $(ECO_DIR)/logs
# The top metals and Metal5 and Via4, the grid's layers, stay as routed. Metal4 and Via3 do not, since the read data
# nets that the change cuts at two flops' inputs have wires on Metal4.
ECO_FROZEN := TopMetal2 TopVia2 TopMetal1 TopVia1 Metal5 Via4
ECO_LAYERS := Metal2-Metal4
ECO_WINDOW := 40
ECO_STAGE = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START).odb ECO_FROZEN="$(ECO_FROZEN)" ECO_LAYERS=$(ECO_LAYERS) \
    ECO_WINDOW=$(ECO_WINDOW) $(PNR)

.PHONY: eco-nets eco-layout eco-gds eco-views eco-release-views

eco-nets: $(ECO_DIR)/layers.txt

$(ECO_DIR)/nets.txt: eco/find_nets.py tests/scan/liberty_cells.py $(ECO_START).v
	@mkdir -p $(ECO_LOGS)
	@$(PIN) python3 eco/find_nets.py --netlist $(ECO_START).v --liberty $(CELL_LIBERTY) --output $@ \
	    > $(ECO_LOGS)/nets.log 2>&1 || { tail -20 $(ECO_LOGS)/nets.log; exit 1; }
	@grep "^find nets" $(ECO_LOGS)/nets.log

$(ECO_DIR)/layers.txt: $(ECO_DIR)/nets.txt eco/net_layers.py eco/def_nets.py $(ECO_START).def
	@python3 eco/net_layers.py --def $(ECO_START).def --output $@ $$(awk '{print $$NF}' $< | sort -u) \
	    > $(ECO_LOGS)/layers.log 2>&1 || { tail -20 $(ECO_LOGS)/layers.log; exit 1; }
	@cat $(ECO_LOGS)/layers.log

# Connect the spares on release 3.1's routed database, route the changed nets alone, and splice their routes in
$(ECO_DIR)/1_edit.odb: $(ECO_DIR)/layers.txt eco/eco_edit.tcl $(ECO_START).odb $(FLOW_SETUP)
	@echo "eco: the change on spare cells"
	@$(ECO_STAGE) eco/eco_edit.tcl > $(ECO_LOGS)/edit.log 2>&1 || { tail -30 $(ECO_LOGS)/edit.log; exit 1; }
	@grep "^eco edit" $(ECO_LOGS)/edit.log

$(ECO_DIR)/2_route.def: $(ECO_DIR)/1_edit.odb eco/eco_route.tcl
	@echo "eco: routing the changed nets, every other wire held"
	@$(ECO_STAGE) eco/eco_route.tcl > $(ECO_LOGS)/route.log 2>&1 || { tail -30 $(ECO_LOGS)/route.log; exit 1; }
	@grep -E "^eco route: ([0-9]|window)" $(ECO_LOGS)/route.log

# Show that the route stage stops where a net that loses a pin has wires on a frozen layer, with Metal4 and Via3
# frozen too
ECO_FAULT_DIR := $(ECO_DIR)/route-fault

.PHONY: eco-route-fault
eco-route-fault: $(ECO_DIR)/1_edit.odb eco/eco_route.tcl
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@ln -s $(abspath $(ECO_DIR))/1_edit.odb $(ECO_FAULT_DIR)/1_edit.odb
	@cp $(ECO_DIR)/touched.txt $(ECO_FAULT_DIR)/
	@ECO_DIR=$(ECO_FAULT_DIR) ECO_START=$(ECO_START).odb ECO_FROZEN="$(ECO_FROZEN) Metal4 Via3" ECO_LAYERS=Metal2-Metal3 \
	    ECO_WINDOW=$(ECO_WINDOW) $(PNR) eco/eco_route.tcl > $(ECO_FAULT_DIR)/route.log 2>&1; status=$$?; \
	    grep "loses a pin" $(ECO_FAULT_DIR)/route.log | head -1; \
	    if [ $$status -ne 0 ] && grep -q "eco route: .* loses a pin but has wires on frozen layers .*Metal4" $(ECO_FAULT_DIR)/route.log; then \
	        echo "eco route fault: caught"; else echo "eco route fault: NOT caught"; exit 1; fi

$(ECO_DIR)/3_eco.def: $(ECO_DIR)/2_route.def eco/eco_splice.py eco/def_nets.py
	@python3 eco/eco_splice.py --edited $(ECO_DIR)/1_edit.def --routed $< --plan $(ECO_DIR)/route_plan.txt --output $@ \
	    > $(ECO_LOGS)/splice.log 2>&1 || { tail -20 $(ECO_LOGS)/splice.log; exit 1; }
	@tail -1 $(ECO_LOGS)/splice.log

$(ECO_FINAL).def: $(ECO_DIR)/3_eco.def eco/eco_final.tcl $(addprefix $(ECO_DIR)/lib/,$(notdir $(SRAM_LIBS))) \
    $(ECO_DIR)/scan_chains.txt
	@$(ECO_STAGE) eco/eco_final.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -20 $(ECO_LOGS)/final.log; exit 1; }
	@grep "^eco final" $(ECO_LOGS)/final.log

# The flow's run-time SRAM Liberty and the scan chains, which the ECO leaves as they are
$(ECO_DIR)/lib/%.lib: $(FLOW_DIR)/lib/%.lib
	@mkdir -p $(@D) && cp $< $@

$(ECO_DIR)/scan_chains.txt: $(SCAN_CHAINS)
	@mkdir -p $(@D) && cp $< $@

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	@echo "eco: gds"
	@GDS_DEF=$(ECO_FINAL).def GDS_OUT=$@ $(PIN) klayout -b -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep "^gds: wrote" $(ECO_LOGS)/gds.log

eco-layout: $(ECO_FINAL).def
eco-gds: $(ECO_FINAL).gds

# The masks that the ECO changes, from the routing of every net before and after
.PHONY: eco-masks
eco-masks: $(ECO_FINAL).def eco/eco_masks.py eco/def_nets.py
	@python3 eco/eco_masks.py --start $(ECO_START).def --final $(ECO_FINAL).def --output $(ECO_DIR)/masks.txt

# Views of release 3.1.1 in a folder of their own, headed by the commit of the ECO's sources
ECO_SOURCES := $(RELEASE_SOURCES) eco
ECO_COMMIT = $(shell git log -1 --format=%h --abbrev=12 -- $(ECO_SOURCES))$(if $(shell git status --porcelain -- $(ECO_SOURCES)), with uncommitted changes)
ECO_VIEWS := $(ECO_DIR)/views
ECO_SUB = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/10_eco.odb

eco-views: $(ECO_FINAL).def
	@$(ECO_SUB) VIEW_HEADER="Generated by 'make eco-views' from the sources of commit $(ECO_COMMIT); do not edit." views

eco-release-views: eco-views
	@if [ -n "$$(git status --porcelain -- $(ECO_SOURCES))" ]; then \
	    echo "eco release views: the sources have uncommitted changes"; git status --short -- $(ECO_SOURCES); exit 1; fi
	@mkdir -p release/3.1.1
	@for view in $(RELEASE_VIEWS); do \
	    cp $(ECO_VIEWS)/$$view release/3.1.1/$$view; echo "eco release views: release/3.1.1/$$view, $$(head -1 release/3.1.1/$$view)"; \
	done

# The project's own checks on the ECO's layout: scan shift, four states, floorplan, spares, the views' models and
# wells, and the route stage's fault case
.PHONY: eco-own-checks
eco-own-checks: $(ECO_FINAL).gds eco-views
	@status=0; \
	    $(ECO_SUB) OWN_DIR=$(ECO_DIR)/own-checks own-checks || status=1; \
	    $(ECO_SUB) check-floorplan FLOORPLAN_STAGE=final/colonsay_had || status=1; \
	    $(ECO_SUB) spare-report SPARE_STAGE=final/colonsay_had SPARE_USED=$(ECO_DIR)/spares_used.txt || status=1; \
	    $(ECO_SUB) model-check || status=1; \
	    $(ECO_SUB) wells || status=1; \
	    $(MAKE) --no-print-directory eco-route-fault || status=1; \
	    exit $$status

endif
