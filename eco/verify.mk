# Release 3.1.1 verification on the patched copy: the patched testbench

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

.PHONY: eco-bench eco-bench-fault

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
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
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
