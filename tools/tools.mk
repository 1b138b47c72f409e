# Tools and the steps that name them

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CPUS ?= 0-7
FLOW_DIR ?= build/flow
PIN := taskset -c $(CPUS)
export PDK_ROOT FLOW_HOME THREADS FLOW_DIR

# The grade that synthesis and the layout are closed at, which sets the functional SDC's clk_core period
FLOW_GRADE ?= 160
GRADE_ENV := HAD_GRADE=$(FLOW_GRADE)

# Synthesis, place and route, equivalence and pictures
SYNTHESIS := $(GRADE_ENV) $(PIN) gatesyn
PNR := $(GRADE_ENV) $(PIN) laypnr -exit
EQUIVALENCE := $(PIN) eqcheck
VIEWER := QT_QPA_PLATFORM=offscreen $(GRADE_ENV) $(PIN) openroad -no_init -exit

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(FLOW_DIR)/synth/synth.v
FUNC_SDC := constraints/colonsay_had_func.sdc
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Summary lines of the synthesis log
SYNTH_SUMMARY := FLOW-040|^worst slack

.PHONY: synth synth-record equivalence tools-present

# Synthesize at the slow corner
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@SYNTH_DIR=$(@D) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(@D)/synth.log
	@$(GRADE_ENV) tclsh tools/synth_table.tcl $(@D)/cells.rpt $(@D)/synthesis.rst

# Record the synthesis figures in runs/
synth-record: $(SYNTH_NETLIST)
	@cp $(FLOW_DIR)/synth/synthesis.rst runs/synthesis.rst
	@echo "synthesis: recorded in runs/synthesis.rst"

# Break the synthesized netlist down by unit and lane register group
BREAKDOWN_DIR := $(FLOW_DIR)/synth/breakdown-fault
SYNTH_SOURCES := rtl constraints tools/synth.tcl design.json
SYNTH_COMMIT = $(shell git log -1 --format=%h --abbrev=12 -- $(SYNTH_SOURCES))$(if $(shell git status --porcelain -- $(SYNTH_SOURCES)), with uncommitted changes)
LANE_GROUPS := assembly,centred,sample_centred,mean_hold,work
LANE_COUNTERS := frame_cycle,update_cycle,update_pass,update_vector,update_other,update_first,update_last
LANE_BROADCAST := frame_load_q,frame_swap_q,frame_line_last_q,frame_pass,frame_vector,frame_other,frame_sample_slot,frame_first,frame_last,frame_samples
LANE_SOURCES = --counters $(LANE_COUNTERS) --broadcast $(LANE_BROADCAST) --multiplier product_sum_q,product_carry_q \
    --shift operand_shift --divider divide_quotient,divide_remainder
BREAKDOWN = $(PIN) python3 flow/synth_breakdown.py $(addprefix --liberty ,$(KIT_LIBS)) --rtl $(RTL_FILES) \
    --apart u_sram --lane u_lane --groups $(LANE_GROUPS) --source "the sources of commit $(SYNTH_COMMIT)"

.PHONY: synth-breakdown synth-breakdown-fault

synth-breakdown: $(SYNTH_NETLIST) flow/synth_breakdown.py
	@$(BREAKDOWN) $(LANE_SOURCES) --netlist $(SYNTH_NETLIST) --figures $(FLOW_DIR)/synth/synthesis.rst \
	    --output $(FLOW_DIR)/synth/breakdown.rst

# Show that the breakdown fails on a pin line cut short, a missing synthesis table, a total that differs and a
# source register that the lane does not have
synth-breakdown-fault: $(SYNTH_NETLIST) flow/synth_breakdown.py
	@mkdir -p $(BREAKDOWN_DIR)
	@sed '0,/^    \.Y(\(.*\)),$$/s//    .Y(\1,/' $(SYNTH_NETLIST) > $(BREAKDOWN_DIR)/cut.v
	@sed 's/^\(flip-flops  *\)\([0-9]*\)$$/\1\21/' $(FLOW_DIR)/synth/synthesis.rst > $(BREAKDOWN_DIR)/changed.rst
	@for fault in cut missing changed renamed; do \
	    netlist=$(SYNTH_NETLIST); figures=$(FLOW_DIR)/synth/synthesis.rst; sources="$(LANE_SOURCES)"; \
	    case $$fault in \
	        cut) netlist=$(BREAKDOWN_DIR)/cut.v; expect="cannot parse line";; \
	        missing) figures=$(BREAKDOWN_DIR)/missing.rst; expect="missing synthesis table";; \
	        changed) figures=$(BREAKDOWN_DIR)/changed.rst; expect="totals differ .*flip-flops";; \
	        renamed) sources="$(subst operand_shift,operand_shift_amount,$(LANE_SOURCES))"; \
	            expect="--shift names no lane register: operand_shift_amount";; \
	    esac; \
	    log=$(BREAKDOWN_DIR)/$$fault.log; \
	    $(BREAKDOWN) $$sources --netlist $$netlist --figures $$figures --output $(BREAKDOWN_DIR)/$$fault.rst > $$log 2>&1; \
	    status=$$?; grep "FAIL" $$log; \
	    if [ $$status -ne 0 ] && grep -q -- "^breakdown: FAIL.*$$expect" $$log; then \
	        echo "breakdown fault: $$fault seen to fail"; \
	    else echo "breakdown fault: $$fault NOT caught (exit $$status)"; exit 1; fi; \
	done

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

# Own checks on the routed netlist, in build/own-checks
OWN_DIR := $(BUILD)/own-checks
OWN_NETLIST := $(FLOW_DIR)/final/colonsay_had.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH := $(OWN_DIR)/scan/Vscan_shift_tb
SCAN_RUN = $(PIN) timeout 300 $(SCAN_BENCH) $$(cat $(OWN_DIR)/scan_delays.txt) +verilator+rand+reset+2 +verilator+seed+1
FOUR_STATE_RUN = $(PIN) timeout 600 poppy sim --top reset_x_tb -nospecify -DFUNCTIONAL --threads $(THREADS) \
    $(CELL_MODELS) $(SRAM_MODELS) $(OWN_NETLIST) tests/four_state/reset_x_tb.sv

.PHONY: own-checks scan-shift scan-shift-fault four-state four-state-fault

own-checks: scan-shift four-state

# Write two-state cell models from the kit's Liberty, all but the clock gate
$(OWN_DIR)/cells.v: tests/scan/liberty_cells.py $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@python3 tests/scan/liberty_cells.py $(CELL_LIBERTY) sg13g2_slgcp_1 > $@.part && mv $@.part $@

# Count each chain's shift cycles from the stitching report
$(OWN_DIR)/scan_delays.txt: tests/scan/chain_delays.py tests/scan/liberty_cells.py $(SCAN_CHAINS) $(OWN_NETLIST)
	@mkdir -p $(@D)
	@cd tests/scan && python3 chain_delays.py $(abspath $(SCAN_CHAINS)) $(abspath $(OWN_NETLIST)) \
	    $(CELL_LIBERTY) $(abspath $@)

# Build the scan shift bench in Verilator, with the SRAM's functional model
# The C++ is compiled at -O0, which saves over a minute of build for half a second more run time.
$(SCAN_BENCH): tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v $(OWN_DIR)/cells.v $(OWN_NETLIST)
	@mkdir -p $(@D)
	@echo "scan shift: building $(OWN_NETLIST) in Verilator"
	@$(PIN) verilator --binary --timing -j $(THREADS) --top-module scan_shift_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -DFUNCTIONAL --Mdir $(@D) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(OWN_DIR)/cells.v tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS) $(OWN_NETLIST) tests/scan/scan_shift_tb.sv \
	    > $(OWN_DIR)/scan_build.log 2>&1 || { tail -20 $(OWN_DIR)/scan_build.log; exit 1; }
	@grep "Walltime" $(OWN_DIR)/scan_build.log

# Shift 0011 through all eight chains and check every scan_out bit
scan-shift: $(SCAN_BENCH) $(OWN_DIR)/scan_delays.txt
	@set -o pipefail; $(SCAN_RUN) 2>&1 | tee $(OWN_DIR)/scan_shift.log | grep "scan shift"; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^scan shift: PASS" $(OWN_DIR)/scan_shift.log; then \
	        echo "scan shift: FAIL (exit $$status)"; exit 1; fi

# Show that the bench fails on a flipped scan_in bit and on a chain one cycle longer than the netlist's
scan-shift-fault: $(SCAN_BENCH) $(OWN_DIR)/scan_delays.txt
	@for fault in flip_chain=0 length_error_chain=7; do \
	    log=$(OWN_DIR)/scan_shift_fault_$${fault%%=*}.log; \
	    $(SCAN_RUN) +$$fault > $$log 2>&1; status=$$?; \
	    grep -E "fault|FAIL" $$log | head -3; \
	    if [ $$status -ne 0 ] && grep -q "scan shift: FAIL, [0-9]* mismatches" $$log \
	        && grep -q "^scan shift: chain $${fault##*=} cycle" $$log; then \
	        echo "scan shift fault: $$fault seen to fail"; \
	    else echo "scan shift fault: $$fault NOT caught (exit $$status)"; exit 1; fi; \
	done

# Hold both resets from time 0 and look for X or Z on the control outputs
four-state: $(OWN_NETLIST) tests/four_state/reset_x_tb.sv
	@mkdir -p $(OWN_DIR)
	@echo "four state: $(OWN_NETLIST) with the kit's cell models, no specify blocks"
	@set -o pipefail; $(FOUR_STATE_RUN) 2>&1 | tee $(OWN_DIR)/four_state.log; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^four state: PASS" $(OWN_DIR)/four_state.log; then \
	        echo "four state: FAIL (exit $$status)"; exit 1; fi

# Show that the check fails with rst_core_n left at X and with it never asserted
four-state-fault: $(OWN_NETLIST) tests/four_state/reset_x_tb.sv
	@mkdir -p $(OWN_DIR)
	@for fault in x never; do \
	    log=$(OWN_DIR)/four_state_fault_$$fault.log; \
	    $(FOUR_STATE_RUN) +reset_fault=$$fault > $$log 2>&1; status=$$?; \
	    grep -E "fault|FAIL" $$log | head -3; \
	    if [ $$status -ne 0 ] && grep -q "four state: FAIL, [0-9]* of [0-9]* samples" $$log; then \
	        echo "four state fault: rst_core_n $$fault seen to fail"; \
	    else echo "four state fault: rst_core_n $$fault NOT caught (exit $$status)"; exit 1; fi; \
	done

# Directed stream cases of the lane slot table, on the RTL with its assertions, in build/stream-cases
STREAM_DIR := $(BUILD)/stream-cases
STREAM_FAULT_DIR := $(STREAM_DIR)/fault
STREAM_BENCH := $(STREAM_DIR)/obj/stream_cases
STREAM_FAULT_BENCH := $(STREAM_FAULT_DIR)/obj/stream_cases
STREAM_FAULT_PATCH := tests/cases/stream_cases_fault.patch
STREAM_TEST := model/had_model_pkg.sv tb/had_bench_pkg.sv tests/stream_cases/stream_cases_tb.sv
STREAM_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module stream_cases_tb -o stream_cases
STREAM_RUN = $(PIN) timeout 300
STREAM_FAULTS := scale_256:one_requester scale_277:one_requester step_last_frame:prefetch_from_active_buffer \
                 deferral:one_requester

.PHONY: stream-cases stream-cases-fault

# Build the test on the RTL
$(STREAM_BENCH): $(RTL_FILES) design.json $(STREAM_TEST)
	@mkdir -p $(@D)
	@echo "stream cases: building the RTL in Verilator"
	@$(STREAM_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(STREAM_TEST) \
	    > $(STREAM_DIR)/build.log 2>&1 || { tail -20 $(STREAM_DIR)/build.log; exit 1; }
	@grep "Walltime" $(STREAM_DIR)/build.log

# Build it on a copy of the RTL with the lane patched
$(STREAM_FAULT_BENCH): $(RTL_FILES) design.json $(STREAM_TEST) $(STREAM_FAULT_PATCH)
	@rm -rf $(STREAM_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(STREAM_FAULT_DIR)/rtl
	@patch -s -d $(STREAM_FAULT_DIR) -p1 < $(STREAM_FAULT_PATCH)
	@echo "stream cases: building a copy of the RTL with $(STREAM_FAULT_PATCH)"
	@$(STREAM_VERILATOR) --Mdir $(@D) $(addprefix $(STREAM_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(STREAM_TEST) > $(STREAM_FAULT_DIR)/build.log 2>&1 || { tail -20 $(STREAM_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(STREAM_FAULT_DIR)/build.log

# Run the four phases against the model
stream-cases: $(STREAM_BENCH)
	@set -o pipefail; $(STREAM_RUN) $(STREAM_BENCH) 2>&1 | tee $(STREAM_DIR)/run.log | grep -v "^- "; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^stream cases: PASS" $(STREAM_DIR)/run.log; then \
	        echo "stream cases: FAIL (exit $$status)"; exit 1; fi

# Show that each phase fails on the patched lane with its own assertion, and a run fails on a corrupted expected score
stream-cases-fault: $(STREAM_BENCH) $(STREAM_FAULT_BENCH)
	@for fault in $(STREAM_FAULTS); do \
	    phase=$${fault%%:*}; check=$${fault##*:}; log=$(STREAM_FAULT_DIR)/$$phase.log; \
	    $(STREAM_RUN) $(STREAM_FAULT_BENCH) +phases=$$phase > $$log 2>&1; status=$$?; \
	    grep -E "ERROR|Assertion failed" $$log | head -2; \
	    if [ $$status -ne 0 ] && grep -q "Assertion failed in .*\.$$check:" $$log \
	        && ! grep -q "^stream cases: PASS" $$log; then \
	        echo "stream cases fault: $$phase seen to fail on $$check"; \
	    else echo "stream cases fault: $$phase NOT caught (exit $$status)"; exit 1; fi; \
	done
	@log=$(STREAM_FAULT_DIR)/score.log; \
	    $(STREAM_RUN) $(STREAM_BENCH) +phases=scale_256 +fault_score > $$log 2>&1; status=$$?; \
	    grep -E "ERROR" $$log | head -2; \
	    if [ $$status -ne 0 ] && grep -q "ERROR score beat 10: expected" $$log \
	        && grep -q "^stream cases: FAIL" $$log; then \
	        echo "stream cases fault: corrupted expected score seen to fail"; \
	    else echo "stream cases fault: corrupted expected score NOT caught (exit $$status)"; exit 1; fi

# Directed cases of the lanes' control word at resets, frame loads and scan state, on the RTL with its assertions,
# in build/control-cases
CONTROL_DIR := $(BUILD)/control-cases
CONTROL_FAULT_DIR := $(CONTROL_DIR)/fault
CONTROL_BENCH := $(CONTROL_DIR)/obj/control_cases
CONTROL_FAULT_BENCH := $(CONTROL_FAULT_DIR)/obj/control_cases
CONTROL_FAULT_PATCH := tests/cases/control_cases_fault.patch
CONTROL_TEST := model/had_model_pkg.sv tb/had_bench_pkg.sv tests/control_cases/control_cases_tb.sv
CONTROL_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module control_cases_tb -o control_cases
CONTROL_RUN = $(PIN) timeout 300
CONTROL_FAULTS := reset_frame:init_alone reset_update:init_alone scan_garbage:init_alone load_in_update:one_requester

.PHONY: control-cases control-cases-fault

# Build the test on the RTL
$(CONTROL_BENCH): $(RTL_FILES) design.json $(CONTROL_TEST)
	@mkdir -p $(@D)
	@echo "control cases: building the RTL in Verilator"
	@$(CONTROL_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(CONTROL_TEST) \
	    > $(CONTROL_DIR)/build.log 2>&1 || { tail -20 $(CONTROL_DIR)/build.log; exit 1; }
	@grep "Walltime" $(CONTROL_DIR)/build.log

# Build it on a copy of the RTL with the decoder on the register reset and the scale writes placed by the update count
$(CONTROL_FAULT_BENCH): $(RTL_FILES) design.json $(CONTROL_TEST) $(CONTROL_FAULT_PATCH)
	@rm -rf $(CONTROL_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(CONTROL_FAULT_DIR)/rtl
	@patch -s -d $(CONTROL_FAULT_DIR) -p1 < $(CONTROL_FAULT_PATCH)
	@echo "control cases: building a copy of the RTL with $(CONTROL_FAULT_PATCH)"
	@$(CONTROL_VERILATOR) --Mdir $(@D) $(addprefix $(CONTROL_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(CONTROL_TEST) > $(CONTROL_FAULT_DIR)/build.log 2>&1 || { tail -20 $(CONTROL_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(CONTROL_FAULT_DIR)/build.log

# Run the four phases against the model
control-cases: $(CONTROL_BENCH)
	@set -o pipefail; $(CONTROL_RUN) $(CONTROL_BENCH) 2>&1 | tee $(CONTROL_DIR)/run.log | grep -v "^- "; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^control cases: PASS" $(CONTROL_DIR)/run.log; then \
	        echo "control cases: FAIL (exit $$status)"; exit 1; fi

# Show that each phase fails on the patched copy with its own assertion
control-cases-fault: $(CONTROL_FAULT_BENCH)
	@for fault in $(CONTROL_FAULTS); do \
	    phase=$${fault%%:*}; check=$${fault##*:}; log=$(CONTROL_FAULT_DIR)/$$phase.log; \
	    $(CONTROL_RUN) $(CONTROL_FAULT_BENCH) +phases=$$phase > $$log 2>&1; status=$$?; \
	    grep -E "ERROR|Assertion failed" $$log | head -2; \
	    if [ $$status -ne 0 ] && grep -q "Assertion failed in .*\.$$check:" $$log \
	        && ! grep -q "^control cases: PASS" $$log; then \
	        echo "control cases fault: $$phase seen to fail on $$check"; \
	    else echo "control cases fault: $$phase NOT caught (exit $$status)"; exit 1; fi; \
	done

# Directed threshold floor cases, on the RTL with its assertions, in build/floor-cases
FLOOR_DIR := $(BUILD)/floor-cases
FLOOR_FAULT_DIR := $(FLOOR_DIR)/fault
FLOOR_BENCH := $(FLOOR_DIR)/obj/floor_cases
FLOOR_FAULT_BENCH := $(FLOOR_FAULT_DIR)/obj/floor_cases
FLOOR_FAULT_PATCH := tests/cases/floor_cases_fault.patch
FLOOR_TEST := model/had_model_pkg.sv tb/had_bench_pkg.sv tests/floor_cases/floor_cases_tb.sv
FLOOR_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module floor_cases_tb -o floor_cases
FLOOR_RUN = $(PIN) timeout 300
FLOOR_FAULT_PHASES := image_write meeting largest equal cfg_reset core_reset_write core_reset_line

.PHONY: floor-cases floor-cases-fault

# Build the test on the RTL
$(FLOOR_BENCH): $(RTL_FILES) design.json $(FLOOR_TEST)
	@mkdir -p $(@D)
	@echo "floor cases: building the RTL in Verilator"
	@$(FLOOR_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(FLOOR_TEST) \
	    > $(FLOOR_DIR)/build.log 2>&1 || { tail -20 $(FLOOR_DIR)/build.log; exit 1; }
	@grep "Walltime" $(FLOOR_DIR)/build.log

# Build it on a copy of the RTL without the floor compare
$(FLOOR_FAULT_BENCH): $(RTL_FILES) design.json $(FLOOR_TEST) $(FLOOR_FAULT_PATCH)
	@rm -rf $(FLOOR_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(FLOOR_FAULT_DIR)/rtl
	@patch -s -d $(FLOOR_FAULT_DIR) -p1 < $(FLOOR_FAULT_PATCH)
	@echo "floor cases: building a copy of the RTL with $(FLOOR_FAULT_PATCH)"
	@$(FLOOR_VERILATOR) --Mdir $(@D) $(addprefix $(FLOOR_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(FLOOR_TEST) > $(FLOOR_FAULT_DIR)/build.log 2>&1 || { tail -20 $(FLOOR_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(FLOOR_FAULT_DIR)/build.log

# Run every phase against the model
floor-cases: $(FLOOR_BENCH)
	@set -o pipefail; $(FLOOR_RUN) $(FLOOR_BENCH) 2>&1 | tee $(FLOOR_DIR)/run.log | grep -v "^- "; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^floor cases: PASS" $(FLOOR_DIR)/run.log; then \
	        echo "floor cases: FAIL (exit $$status)"; exit 1; fi

# Show that every phase with a floor above 0 fails on a flag that the floor should have suppressed
floor-cases-fault: $(FLOOR_FAULT_BENCH)
	@for phase in $(FLOOR_FAULT_PHASES); do \
	    log=$(FLOOR_FAULT_DIR)/$$phase.log; \
	    $(FLOOR_RUN) $(FLOOR_FAULT_BENCH) +phases=$$phase > $$log 2>&1; status=$$?; \
	    grep -E "ERROR" $$log | head -1; \
	    if [ $$status -ne 0 ] && grep -q "ERROR score beat [0-9]*: expected score [0-9]* flag 0 .*, got score [0-9]* flag 1" $$log \
	        && grep -q "^floor cases: FAIL" $$log; then \
	        echo "floor cases fault: $$phase seen to fail on a flag above the floor"; \
	    else echo "floor cases fault: $$phase NOT caught (exit $$status)"; exit 1; fi; \
	done

# The testbench's runs in the four-state simulator, as sign-off runs them in Verilator
BENCH_FOUR_STATE_DIR := build/bench-four-state
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-four-state

bench-four-state:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_FOUR_STATE_DIR)/$$run.log; \
	    $(PIN) timeout 900 poppy sim --top colonsay_had_tb --seed 1 -nospecify -DFUNCTIONAL \
	        $(CELL_MODELS) $(BENCH_SOURCES) $(SRAM_MODELS) +test=$$run > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "bench in four states: $$run passed"; \
	    else echo "bench in four states: $$run FAILED (exit $$status, $$log)"; failed=1; fi; \
	done; exit $$failed

# Directed cases of the reset release, the crossing's settle and a FLOOR write inside an image, on the RTL with its
# assertions, in build/survivor-cases
SURVIVOR_DIR := $(BUILD)/survivor-cases
SURVIVOR_FAULT_DIR := $(SURVIVOR_DIR)/fault
SURVIVOR_BENCH := $(SURVIVOR_DIR)/obj/survivor_cases
SURVIVOR_FAULT_BENCH := $(SURVIVOR_FAULT_DIR)/obj/survivor_cases
SURVIVOR_FAULT_PATCH := tests/cases/survivor_cases_fault.patch
SURVIVOR_TEST := model/had_model_pkg.sv tb/had_bench_pkg.sv tests/survivor_cases/survivor_cases_tb.sv
SURVIVOR_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module survivor_cases_tb -o survivor_cases
SURVIVOR_RUN = $(PIN) timeout 300
SURVIVOR_FAULTS := "core_release:release [0-9]*: s_pix_tready first sampled high at edge 40 after the core reset ended, before edge 41" \
                   "ack_spacing:pair [0-9]*: second THRESHOLD write acknowledged after [0-9]* clk_cfg edges, before edge 9" \
                   "floor_in_image:score beat [0-9]* (high, after the write): expected score [0-9]* flag 1 .*, got score [0-9]* flag 0"

.PHONY: survivor-cases survivor-cases-fault

# Build the test on the RTL
$(SURVIVOR_BENCH): $(RTL_FILES) design.json $(SURVIVOR_TEST)
	@mkdir -p $(@D)
	@echo "survivor cases: building the RTL in Verilator"
	@$(SURVIVOR_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(SURVIVOR_TEST) \
	    > $(SURVIVOR_DIR)/build.log 2>&1 || { tail -20 $(SURVIVOR_DIR)/build.log; exit 1; }
	@grep "Walltime" $(SURVIVOR_DIR)/build.log

# Build it on a copy of the RTL whose core synchronizer releases on the first edge, whose crossing settles for one
# cycle and whose intake takes FLOOR from the shadow in every cycle but an image start
$(SURVIVOR_FAULT_BENCH): $(RTL_FILES) design.json $(SURVIVOR_TEST) $(SURVIVOR_FAULT_PATCH)
	@rm -rf $(SURVIVOR_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(SURVIVOR_FAULT_DIR)/rtl
	@patch -s -d $(SURVIVOR_FAULT_DIR) -p1 < $(SURVIVOR_FAULT_PATCH)
	@echo "survivor cases: building a copy of the RTL with $(SURVIVOR_FAULT_PATCH)"
	@$(SURVIVOR_VERILATOR) --Mdir $(@D) $(addprefix $(SURVIVOR_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(SURVIVOR_TEST) > $(SURVIVOR_FAULT_DIR)/build.log 2>&1 \
	    || { tail -20 $(SURVIVOR_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(SURVIVOR_FAULT_DIR)/build.log

# Run the three phases against the model
survivor-cases: $(SURVIVOR_BENCH)
	@set -o pipefail; $(SURVIVOR_RUN) $(SURVIVOR_BENCH) 2>&1 | tee $(SURVIVOR_DIR)/run.log | grep -v "^- "; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^survivor cases: PASS" $(SURVIVOR_DIR)/run.log; then \
	        echo "survivor cases: FAIL (exit $$status)"; exit 1; fi

# Show that each phase fails on the patched copy with its own error
survivor-cases-fault: $(SURVIVOR_FAULT_BENCH)
	@for fault in $(SURVIVOR_FAULTS); do \
	    phase=$${fault%%:*}; expect=$${fault#*:}; log=$(SURVIVOR_FAULT_DIR)/$$phase.log; \
	    $(SURVIVOR_RUN) $(SURVIVOR_FAULT_BENCH) +phases=$$phase > $$log 2>&1; status=$$?; \
	    grep -E "ERROR|Assertion failed" $$log | head -2; \
	    if [ $$status -ne 0 ] && grep -q "ERROR $$expect" $$log && ! grep -q "^survivor cases: PASS" $$log; then \
	        echo "survivor cases fault: $$phase seen to fail"; \
	    else echo "survivor cases fault: $$phase NOT caught (exit $$status)"; exit 1; fi; \
	done

# Directed cases of the STATUS events across a core reset and a register reset, on the RTL with its assertions, in
# build/status-reset-cases
STATUS_RESET_DIR := $(BUILD)/status-reset-cases
STATUS_RESET_FAULT_DIR := $(STATUS_RESET_DIR)/fault
STATUS_RELEASE_FAULT_DIR := $(STATUS_RESET_DIR)/release-fault
STATUS_RESET_BENCH := $(STATUS_RESET_DIR)/obj/status_reset_cases
STATUS_RESET_FAULT_BENCH := $(STATUS_RESET_FAULT_DIR)/obj/status_reset_cases
STATUS_RELEASE_FAULT_BENCH := $(STATUS_RELEASE_FAULT_DIR)/obj/status_reset_cases
STATUS_RESET_FAULT_PATCH := tests/cases/status_reset_cases_fault.patch
STATUS_RELEASE_FAULT_PATCH := tests/cases/status_reset_release_fault.patch
STATUS_RESET_TEST := model/had_model_pkg.sv tb/had_bench_pkg.sv tests/status_reset_cases/status_reset_cases_tb.sv
STATUS_RESET_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module status_reset_cases_tb -o status_reset_cases
STATUS_RESET_RUN = $(PIN) timeout 300
STATUS_RESET_LOST = ERROR STATUS bit $$bit not set, d [2-8], phase [0-7]
STATUS_RELEASE_EARLY = ERROR status_rst_n high after the first clk_core edge after rst_cfg_n rose
STATUS_RELEASE_KEPT = ERROR STATUS bit [02] set after a release between two events
STATUS_WINDOW_LOST = ERROR STATUS bit 2 not set after a register reset, .*, past the bound of 35.00 ns

.PHONY: status-reset-cases status-reset-cases-fault

# Build the test on the RTL
$(STATUS_RESET_BENCH): $(RTL_FILES) design.json $(STATUS_RESET_TEST)
	@mkdir -p $(@D)
	@echo "status reset cases: building the RTL in Verilator"
	@$(STATUS_RESET_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(STATUS_RESET_TEST) \
	    > $(STATUS_RESET_DIR)/build.log 2>&1 || { tail -20 $(STATUS_RESET_DIR)/build.log; exit 1; }
	@grep "Walltime" $(STATUS_RESET_DIR)/build.log

# Build it on a copy of the RTL whose event stretcher is cleared by the core reset
$(STATUS_RESET_FAULT_BENCH): $(RTL_FILES) design.json $(STATUS_RESET_TEST) $(STATUS_RESET_FAULT_PATCH)
	@rm -rf $(STATUS_RESET_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(STATUS_RESET_FAULT_DIR)/rtl
	@patch -s -p1 -N -F0 --no-backup-if-mismatch -d $(STATUS_RESET_FAULT_DIR) < $(STATUS_RESET_FAULT_PATCH) \
	    || { echo "status reset cases: $(STATUS_RESET_FAULT_PATCH) does not apply"; exit 1; }
	@echo "status reset cases: building a copy of the RTL with $(STATUS_RESET_FAULT_PATCH)"
	@$(STATUS_RESET_VERILATOR) --Mdir $(@D) $(addprefix $(STATUS_RESET_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(STATUS_RESET_TEST) > $(STATUS_RESET_FAULT_DIR)/build.log 2>&1 \
	    || { tail -20 $(STATUS_RESET_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(STATUS_RESET_FAULT_DIR)/build.log

# Build it on a copy of the RTL whose u_status_reset_sync has no reset on its first stage
$(STATUS_RELEASE_FAULT_BENCH): $(RTL_FILES) design.json $(STATUS_RESET_TEST) $(STATUS_RELEASE_FAULT_PATCH)
	@rm -rf $(STATUS_RELEASE_FAULT_DIR) && mkdir -p $(@D)
	@cp -r rtl $(STATUS_RELEASE_FAULT_DIR)/rtl
	@patch -s -p1 -N -F0 --no-backup-if-mismatch -d $(STATUS_RELEASE_FAULT_DIR) < $(STATUS_RELEASE_FAULT_PATCH) \
	    || { echo "status reset cases: $(STATUS_RELEASE_FAULT_PATCH) does not apply"; exit 1; }
	@echo "status reset cases: building a copy of the RTL with $(STATUS_RELEASE_FAULT_PATCH)"
	@$(STATUS_RESET_VERILATOR) --Mdir $(@D) $(addprefix $(STATUS_RELEASE_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(STATUS_RESET_TEST) > $(STATUS_RELEASE_FAULT_DIR)/build.log 2>&1 \
	    || { tail -20 $(STATUS_RELEASE_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(STATUS_RELEASE_FAULT_DIR)/build.log

# Run every part, bit, delay and phase
status-reset-cases: $(STATUS_RESET_BENCH)
	@set -o pipefail; $(STATUS_RESET_RUN) $(STATUS_RESET_BENCH) 2>&1 | tee $(STATUS_RESET_DIR)/run.log | grep -v "^- "; \
	    status=$$?; if [ $$status -ne 0 ] || ! grep -q "^status reset cases: PASS" $(STATUS_RESET_DIR)/run.log; then \
	        echo "status reset cases: FAIL (exit $$status)"; exit 1; fi

# Show that each bit alone fails on the first patched copy, where the core reset cuts the pulse short. The error
# limit is raised so that the pulse assertion reports and the run goes on to read STATUS. Every ERROR line must be a
# lost bit. Then show that the release part fails on the second copy, both at status_rst_n and in STATUS, with no
# other ERROR line, and that the register reset cases fail on the RTL when their bound is cut to 35 ns.
status-reset-cases-fault: $(STATUS_RESET_FAULT_BENCH) $(STATUS_RELEASE_FAULT_BENCH) $(STATUS_RESET_BENCH)
	@for bit in 0 1 2 3; do \
	    log=$(STATUS_RESET_FAULT_DIR)/bit$$bit.log; \
	    $(STATUS_RESET_RUN) $(STATUS_RESET_FAULT_BENCH) +parts=core_reset +bits=$$bit +verilator+error+limit+10000 \
	        > $$log 2>&1; \
	    status=$$?; grep -m 2 "ERROR" $$log; \
	    if [ $$status -ne 0 ] && grep -q "$(STATUS_RESET_LOST)" $$log \
	        && ! grep "ERROR" $$log | grep -vq "$(STATUS_RESET_LOST)" \
	        && grep -q "Assertion failed in .*\.event_pulse_whole" $$log \
	        && grep -q "^status reset cases: FAIL" $$log; then \
	        echo "status reset cases fault: bit $$bit seen lost at a core reset, with event_pulse_whole failing"; \
	    else echo "status reset cases fault: bit $$bit NOT caught (exit $$status)"; exit 1; fi; \
	done
	@log=$(STATUS_RELEASE_FAULT_DIR)/release.log; \
	    $(STATUS_RESET_RUN) $(STATUS_RELEASE_FAULT_BENCH) +parts=release +max_errors=1000 > $$log 2>&1; status=$$?; \
	    grep -m 1 "$(STATUS_RELEASE_EARLY)" $$log; grep -m 1 "$(STATUS_RELEASE_KEPT)" $$log; \
	    early=$$(grep -c "$(STATUS_RELEASE_EARLY)" $$log); kept=$$(grep -c "$(STATUS_RELEASE_KEPT)" $$log); \
	    other=$$(grep "ERROR" $$log | grep -v "$(STATUS_RELEASE_EARLY)" | grep -vc "$(STATUS_RELEASE_KEPT)"); \
	    if [ $$status -ne 0 ] && [ $$early -gt 0 ] && [ $$kept -gt 0 ] && [ $$other -eq 0 ] \
	        && grep -q "^status reset cases: FAIL" $$log; then \
	        echo "status reset cases fault: stretcher released at the first clk_core edge, seen at status_rst_n after $$early releases and in STATUS after $$kept pairs"; \
	    else echo "status reset cases fault: release at the first clk_core edge NOT caught (exit $$status, $$other other ERROR lines)"; \
	        exit 1; fi
	@log=$(STATUS_RESET_DIR)/window_bound.log; \
	    $(STATUS_RESET_RUN) $(STATUS_RESET_BENCH) +parts=register_reset +bits=2 +window_bound=35 > $$log 2>&1; status=$$?; \
	    grep -m 1 "ERROR" $$log; \
	    if [ $$status -ne 0 ] && grep -q "$(STATUS_WINDOW_LOST)" $$log && ! grep "ERROR" $$log | grep -vq "$(STATUS_WINDOW_LOST)" \
	        && grep -q "^status reset cases: FAIL" $$log; then \
	        echo "status reset cases fault: bit 2 seen lost after a bound cut to 35 ns"; \
	    else echo "status reset cases fault: bound of 35 ns NOT caught (exit $$status)"; exit 1; fi
