# Release 3.1.1 verification on the patched copy: the patched testbench and the THRESHOLD cases

ECO_BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
ECO_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
ECO_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(ECO_DESIGN)'))['clocks'][0]['period_ns'])")
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH := $(ECO_BENCH_DIR)/obj/bench
ECO_BENCH_FAULT_DIR := $(ECO_DIR)/bench-fault
ECO_BENCH_FAULT := $(ECO_BENCH_FAULT_DIR)/obj/bench
ECO_BENCH_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module colonsay_had_tb -o bench
ECO_BENCH_RUN = $(PIN) timeout 120

.PHONY: eco-bench eco-bench-fault threshold-cases threshold-cases-fault

# Build the patched testbench on the patched RTL, as sign-off builds a bench
$(ECO_BENCH): $(ECO_SRC)/patched $(ECO_DESIGN)
	@mkdir -p $(@D)
	@echo "eco bench: building the patched testbench on the patched RTL"
	@$(ECO_BENCH_VERILATOR) --Mdir $(@D) $(SRAM_MODELS) $(CELL_MODELS) $(ECO_BENCH_SOURCES) \
	    > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	@grep "Walltime" $(ECO_BENCH_DIR)/build.log

# Run every run of eco/design.json from the project's root, with the first clock's period last. The last line
# besides the simulator's own report must be BENCH PASS.
eco-bench: $(ECO_BENCH)
	@failed=0; total=0; for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	    $(ECO_BENCH_RUN) $(ECO_BENCH) +test=$$run +period_ns=$(ECO_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	    total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { print total + seconds }'); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $$log; then \
	        printf "eco bench: %s passed in %.1f s\n" $$run $$seconds; \
	    else printf "eco bench: %s FAILED (exit %s, %s)\n" $$run $$status $$log; grep -m 3 "ERROR" $$log; failed=1; fi; \
	done; printf "eco bench: %s runs in %.1f s\n" "$(words $(ECO_BENCH_RUNS))" $$total; \
	grep -h "^FIGURE" $(addprefix $(ECO_BENCH_DIR)/,$(addsuffix .log,$(ECO_BENCH_RUNS))); \
	if [ $$failed -ne 0 ]; then echo "eco bench: FAIL"; exit 1; fi; echo "eco bench: PASS"

# Build the patched testbench on the unpatched RTL
$(ECO_BENCH_FAULT): $(ECO_SRC)/patched $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "eco bench fault: building the patched testbench on the unpatched RTL"
	@$(ECO_BENCH_VERILATOR) --Mdir $(@D) $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) \
	    $(filter $(ECO_SRC)/model/% $(ECO_SRC)/tb/%,$(ECO_BENCH_SOURCES)) \
	    > $(ECO_BENCH_FAULT_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(ECO_BENCH_FAULT_DIR)/build.log

# Show that the config run fails on the old ID and the anomaly run on a THRESHOLD of 0 that is taken
eco-bench-fault: $(ECO_BENCH_FAULT)
	@for fault in "config:register 0 read 0x48414401, expected 0x48414402" \
	              "anomaly:write of address 3 acknowledged after [0-9]* cycles"; do \
	    run=$${fault%%:*}; expect=$${fault#*:}; log=$(ECO_BENCH_FAULT_DIR)/$$run.log; \
	    $(ECO_BENCH_RUN) $(ECO_BENCH_FAULT) +test=$$run +period_ns=$(ECO_PERIOD) > $$log 2>&1; status=$$?; \
	    grep -m 2 "ERROR" $$log; \
	    if grep -q "ERROR $$expect" $$log && ! grep -q "^BENCH PASS" $$log; then \
	        echo "eco bench fault: $$run seen to fail on the unpatched RTL"; \
	    else echo "eco bench fault: $$run NOT caught (exit $$status)"; exit 1; fi; \
	done

# Directed THRESHOLD cases, on the patched RTL with its assertions, in build/threshold-cases
THRESHOLD_DIR := $(BUILD)/threshold-cases
THRESHOLD_BENCH := $(THRESHOLD_DIR)/obj/threshold_cases
THRESHOLD_OLD_DIR := $(THRESHOLD_DIR)/unpatched
THRESHOLD_OLD_BENCH := $(THRESHOLD_OLD_DIR)/obj/threshold_cases
THRESHOLD_FAULT_DIR := $(THRESHOLD_DIR)/fault
THRESHOLD_FAULT_BENCH := $(THRESHOLD_FAULT_DIR)/obj/threshold_cases
THRESHOLD_FAULT_PATCH := tests/cases/threshold_cases_fault.patch
THRESHOLD_TEST := $(ECO_SRC)/model/had_model_pkg.sv $(ECO_SRC)/tb/had_bench_pkg.sv \
    tests/threshold_cases/threshold_cases_tb.sv
THRESHOLD_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module threshold_cases_tb -o threshold_cases
THRESHOLD_RUN = $(PIN) timeout 300
THRESHOLD_PHASES := port core_reset cfg_reset image_start valid_write
THRESHOLD_SCAN_FLAG := ERROR score beat [0-9]* (image after the scan state.*): expected score [0-9]* flag 0 .*, got score [0-9]* flag 1
THRESHOLD_ZERO_FLAG := ERROR score beat [0-9]* (.*refused 0x00000000.*): expected score [0-9]* flag 0 .*, got score [0-9]* flag 1

# Build the test on the patched RTL
$(THRESHOLD_BENCH): $(ECO_SRC)/patched tests/threshold_cases/threshold_cases_tb.sv
	@mkdir -p $(@D)
	@echo "threshold cases: building the patched RTL in Verilator"
	@$(THRESHOLD_VERILATOR) --Mdir $(@D) $(ECO_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(THRESHOLD_TEST) \
	    > $(THRESHOLD_DIR)/build.log 2>&1 || { tail -20 $(THRESHOLD_DIR)/build.log; exit 1; }
	@grep "Walltime" $(THRESHOLD_DIR)/build.log

# Build it on the unpatched RTL
$(THRESHOLD_OLD_BENCH): $(ECO_SRC)/patched $(RTL_FILES) tests/threshold_cases/threshold_cases_tb.sv
	@mkdir -p $(@D)
	@echo "threshold cases: building the unpatched RTL in Verilator"
	@$(THRESHOLD_VERILATOR) --Mdir $(@D) $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(THRESHOLD_TEST) \
	    > $(THRESHOLD_OLD_DIR)/build.log 2>&1 || { tail -20 $(THRESHOLD_OLD_DIR)/build.log; exit 1; }
	@grep "Walltime" $(THRESHOLD_OLD_DIR)/build.log

# Build it on a copy of the patched RTL that refuses only a write whose 32 bits are all 0
$(THRESHOLD_FAULT_BENCH): $(ECO_SRC)/patched tests/threshold_cases/threshold_cases_tb.sv $(THRESHOLD_FAULT_PATCH)
	@rm -rf $(THRESHOLD_FAULT_DIR) && mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(THRESHOLD_FAULT_DIR)/rtl
	@patch -s -p1 -N -F0 --no-backup-if-mismatch -d $(THRESHOLD_FAULT_DIR) < $(THRESHOLD_FAULT_PATCH) \
	    || { echo "threshold cases: $(THRESHOLD_FAULT_PATCH) does not apply"; exit 1; }
	@echo "threshold cases: building a copy of the patched RTL with $(THRESHOLD_FAULT_PATCH)"
	@$(THRESHOLD_VERILATOR) --Mdir $(@D) $(patsubst $(ECO_SRC)/%,$(THRESHOLD_FAULT_DIR)/%,$(ECO_RTL)) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(THRESHOLD_TEST) > $(THRESHOLD_FAULT_DIR)/build.log 2>&1 \
	    || { tail -20 $(THRESHOLD_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(THRESHOLD_FAULT_DIR)/build.log

# Run every phase with the refused values 0, 0x100 and 0xFFFFFF00, then the scan state phase
threshold-cases: $(THRESHOLD_BENCH)
	@set -o pipefail; $(THRESHOLD_RUN) $(THRESHOLD_BENCH) 2>&1 | tee $(THRESHOLD_DIR)/run.log | grep -v "^- "; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^threshold cases: PASS" $(THRESHOLD_DIR)/run.log; then \
	        echo "threshold cases: FAIL (exit $$status)"; exit 1; fi

# Show that every phase of refused writes fails on the unpatched RTL at its first refused write of 0, every phase with
# an image also on a flag that the multiple 0 gives, and that on the copy refusing only 32 zero bits every such phase
# fails at 0x100 and at 0xFFFFFF00 and passes when it writes 0 alone. Last, the scan state phase must fail on the
# patched RTL when only the core reset follows the scan state.
threshold-cases-fault: $(THRESHOLD_BENCH) $(THRESHOLD_OLD_BENCH) $(THRESHOLD_FAULT_BENCH)
	@for phase in $(THRESHOLD_PHASES); do \
	    log=$(THRESHOLD_OLD_DIR)/$$phase.log; \
	    $(THRESHOLD_RUN) $(THRESHOLD_OLD_BENCH) +phases=$$phase > $$log 2>&1; status=$$?; \
	    grep -m 1 "ERROR" $$log; grep -m 1 "ERROR score beat" $$log; \
	    if [ $$status -ne 0 ] && grep -q "ERROR refused write of 0x00000000 " $$log \
	        && grep -q "^threshold cases: FAIL" $$log \
	        && { [ $$phase = port ] || grep -q "$(THRESHOLD_ZERO_FLAG)" $$log; }; then \
	        echo "threshold cases fault: $$phase seen to fail on the unpatched RTL"; \
	    else echo "threshold cases fault: $$phase NOT caught on the unpatched RTL (exit $$status)"; exit 1; fi; \
	done
	@log=$(THRESHOLD_OLD_DIR)/port.log; if grep -q "ERROR ID read 0x48414401, expected 0x48414402" $$log; then \
	    echo "threshold cases fault: the old ID seen to fail"; \
	    else echo "threshold cases fault: the old ID NOT caught"; exit 1; fi
	@for phase in $(THRESHOLD_PHASES); do \
	    for value in 00000100 ffffff00; do \
	        log=$(THRESHOLD_FAULT_DIR)/$$phase-$$value.log; \
	        $(THRESHOLD_RUN) $(THRESHOLD_FAULT_BENCH) +phases=$$phase +values=$$value > $$log 2>&1; status=$$?; \
	        grep -m 1 "ERROR" $$log; \
	        if [ $$status -ne 0 ] && grep -q "ERROR refused write of 0x$$value " $$log \
	            && grep -q "^threshold cases: FAIL" $$log; then \
	            echo "threshold cases fault: $$phase seen to fail at 0x$$value on the 32-bit refusal"; \
	        else echo "threshold cases fault: $$phase at 0x$$value NOT caught on the 32-bit refusal (exit $$status)"; exit 1; fi; \
	    done; \
	    log=$(THRESHOLD_FAULT_DIR)/$$phase-00000000.log; \
	    $(THRESHOLD_RUN) $(THRESHOLD_FAULT_BENCH) +phases=$$phase +values=0 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^threshold cases: PASS" $$log; then \
	        echo "threshold cases fault: $$phase with 0 alone passes on the 32-bit refusal, as a test of 0 alone would"; \
	    else echo "threshold cases fault: $$phase with 0 alone failed on the 32-bit refusal (exit $$status, $$log)"; exit 1; fi; \
	done
	@log=$(THRESHOLD_DIR)/scan_state_core_reset.log; \
	    $(THRESHOLD_RUN) $(THRESHOLD_BENCH) +phases=scan_state +scan_reset=core > $$log 2>&1; status=$$?; \
	    grep -m 2 "ERROR" $$log; \
	    if [ $$status -ne 0 ] && grep -q "ERROR THRESHOLD read 0x00000000 after the scan state and the resets" $$log \
	        && grep -q "$(THRESHOLD_SCAN_FLAG)" $$log && grep -q "^threshold cases: FAIL" $$log; then \
	        echo "threshold cases fault: the scan state with the core reset alone seen to fail"; \
	    else echo "threshold cases fault: the scan state with the core reset alone NOT caught (exit $$status)"; exit 1; fi
