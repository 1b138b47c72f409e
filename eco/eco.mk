# Release 2.0.1: the threshold floor as an ECO on release 2.0's routed database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/synth.v

.PHONY: eco-sources eco-synth

# Apply the patches to a copy of the RTL, model and testbench
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: applied $$patch"; \
	done
	@touch $@

# Synthesize the patched RTL with release 2.0's script
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/patched tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@echo "eco synthesis: $(words $(ECO_RTL)) patched files"
	@SYNTH_DIR=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^worst slack" $(@D)/synth.log
	@tclsh tools/synth_table.tcl $(@D)/cells.rpt $(@D)/synthesis.rst

include eco/verify.mk
