# Tools and the steps that name them

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CPUS ?= 0-7
FLOW_DIR ?= build/flow
PIN := taskset -c $(CPUS)
export PDK_ROOT FLOW_HOME THREADS FLOW_DIR

# Synthesis, place and route, equivalence and pictures
SYNTHESIS := $(PIN) gatesyn
PNR := $(PIN) laypnr -exit
EQUIVALENCE := $(PIN) eqcheck
VIEWER := QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(FLOW_DIR)/synth/synth.v
FUNC_SDC := constraints/colonsay_had_func.sdc
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-record equivalence tools-present

# Synthesize at the slow corner
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@SYNTH_DIR=$(@D) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^worst slack" $(@D)/synth.log
	@tclsh tools/synth_table.tcl $(@D)/cells.rpt $(@D)/synthesis.rst

# Record the synthesis figures in runs/
synth-record: $(SYNTH_NETLIST)
	@cp $(FLOW_DIR)/synth/synthesis.rst runs/synthesis.rst
	@echo "synthesis: recorded in runs/synthesis.rst"

# Prove the placed netlist equal to the RTL, with scan held off and its outputs removed
EQ_DIR = $(shell readlink -f $(FLOW_DIR))/eqcheck

equivalence: $(FLOW_DIR)/6_placed.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from the RTL"
	@$(SYNTHESIS) ref --top colonsay_had $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "eqcheck: values the RTL leaves open, which the netlist may fill as it likes"
	@grep -E "^(x|undriven|full_case|parallel_case) |can pass the end" $(EQ_DIR)/in/ref.findings || echo "eqcheck: none"
	@echo "eqcheck: placed netlist without scan outputs"
	@EQ_NETLIST=$(EQ_DIR)/in/net.v $(PNR) tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	@cp -r $(FLOW_DIR)/synth/hints $(EQ_DIR)/in/hints
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: colonsay_had" \
	    "verilog_design2_top: colonsay_had" \
	    "liberty_files: [$$(echo $(KIT_LIBS) | sed 's/ /, /g')]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [clk_core, clk_cfg]" \
	    "reset: {rst_core_n: 0, rst_cfg_n: 0}" \
	    "reset_cycles: 3" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "clock_gates: as_enables" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving"
	@cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status)"; exit 1; fi; echo "eqcheck: PASS"

# Stop early where a tool the flow names is missing
tools-present:
	@for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad; do \
	    command -v $$tool >/dev/null || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "tools: all present"
