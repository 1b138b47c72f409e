# Release 2.0.1 verification on the patched copy: bench, floor cases, mutants and coverage

ECO_CONFIG := signoff/colonsay_had_eco.toml
ECO_DESIGN := eco/design.json
ECO_BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
ECO_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

.PHONY: eco-bench eco-bench-fault eco-bench-four-state eco-model-test eco-mutants eco-coverage floor-cases floor-cases-fault

# Sign-off's lock, design and bench checks with the patched bench
eco-bench: eco-sources
	$(PIN) signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco-bench

# Show that the patched bench's config run fails on release 2.0's RTL, where address 5 reads 0
ECO_BENCH_FAULT_DIR := $(ECO_DIR)/bench-fault
ECO_BENCH_FAULT := $(ECO_BENCH_FAULT_DIR)/obj/bench

$(ECO_BENCH_FAULT): $(ECO_SRC)/patched $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "eco bench fault: building the patched bench on release 2.0's RTL"
	@$(PIN) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --top-module colonsay_had_tb --Mdir $(@D) -o bench $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(ECO_SRC)/model/had_model_pkg.sv $(ECO_SRC)/tb/had_bench_pkg.sv $(ECO_SRC)/tb/colonsay_had_tb.sv \
	    > $(ECO_BENCH_FAULT_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_FAULT_DIR)/build.log; exit 1; }

eco-bench-fault: $(ECO_BENCH_FAULT)
	@log=$(ECO_BENCH_FAULT_DIR)/config.log; \
	    $(PIN) timeout 60 $(ECO_BENCH_FAULT) +test=config > $$log 2>&1; status=$$?; \
	    grep "ERROR" $$log | head -2; \
	    if grep -q "ERROR register 5 read 0x00000000, expected 0x7fffffff" $$log && grep -q "^BENCH FAIL" $$log; then \
	        echo "eco bench fault: address 5 of release 2.0 seen to fail the config run"; \
	    else echo "eco bench fault: address 5 of release 2.0 NOT caught (exit $$status)"; exit 1; fi

# The patched bench's runs in the four-state simulator
eco-bench-four-state: eco-sources
	@$(MAKE) --no-print-directory bench-four-state BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
	    BENCH_RUNS="$(ECO_BENCH_RUNS)" BENCH_FOUR_STATE_DIR=$(BUILD)/eco/bench-four-state

# The reference model's own tests on the patched model
eco-model-test: eco-sources
	@$(PIN) $(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk model-test \
	    MODEL_BUILD=$(abspath $(ECO_DIR)/model-test)

eco-mutants: eco-sources
	$(PIN) signoff run $(ECO_CONFIG) --only mutants --out $(BUILD)/signoff-eco-mutants

eco-coverage: eco-sources
	$(PIN) signoff run $(ECO_CONFIG) --only coverage --out $(BUILD)/signoff-eco-coverage

# Directed floor cases on the patched RTL with its assertions, in build/floor-cases
FLOOR_DIR := $(BUILD)/floor-cases
FLOOR_FAULT_DIR := $(FLOOR_DIR)/fault
FLOOR_BENCH := $(FLOOR_DIR)/obj/floor_cases
FLOOR_FAULT_BENCH := $(FLOOR_FAULT_DIR)/obj/floor_cases
FLOOR_FAULT_PATCH := eco/floor_cases_fault.patch
FLOOR_TEST := $(ECO_SRC)/model/had_model_pkg.sv $(ECO_SRC)/tb/had_bench_pkg.sv eco/floor_cases_tb.sv
FLOOR_VERILATOR = $(PIN) verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module floor_cases_tb -o floor_cases
FLOOR_RUN = $(PIN) timeout 300
FLOOR_FAULT_PHASES := image_write meeting largest equal cfg_reset core_reset_write core_reset_line

# Build the test on the patched RTL
$(FLOOR_BENCH): $(ECO_SRC)/patched eco/floor_cases_tb.sv
	@mkdir -p $(@D)
	@echo "floor cases: building the patched RTL in Verilator"
	@$(FLOOR_VERILATOR) --Mdir $(@D) $(ECO_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(FLOOR_TEST) \
	    > $(FLOOR_DIR)/build.log 2>&1 || { tail -20 $(FLOOR_DIR)/build.log; exit 1; }
	@grep "Walltime" $(FLOOR_DIR)/build.log

# Build it on a copy of the patched RTL without the floor compare
$(FLOOR_FAULT_BENCH): $(ECO_SRC)/patched eco/floor_cases_tb.sv $(FLOOR_FAULT_PATCH)
	@rm -rf $(FLOOR_FAULT_DIR) && mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(FLOOR_FAULT_DIR)/rtl
	@patch -s -d $(FLOOR_FAULT_DIR) -p1 < $(FLOOR_FAULT_PATCH)
	@echo "floor cases: building a copy of the patched RTL with $(FLOOR_FAULT_PATCH)"
	@$(FLOOR_VERILATOR) --Mdir $(@D) $(addprefix $(FLOOR_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(FLOOR_TEST) > $(FLOOR_FAULT_DIR)/build.log 2>&1 || { tail -20 $(FLOOR_FAULT_DIR)/build.log; exit 1; }
	@grep "Walltime" $(FLOOR_FAULT_DIR)/build.log

# Run every phase against the patched model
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
