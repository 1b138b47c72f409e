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
