# Reference model tests

MODEL_BUILD := build/model
MODEL_SOURCES := model/had_model_pkg.sv model/tests/had_model_test_pkg.sv
MODEL_TESTS := rsqrt_accuracy power_step_sums memory_map flat_scene seeded_basis sram_port stream_rules
MODEL_VERILATOR := verilator --binary --timing -j 4 -Wno-WIDTH

.PHONY: model-test model-test-fault
.NOTPARALLEL: model-test model-test-fault

# Build one test program
$(MODEL_BUILD)/%/test: model/tests/%.sv $(MODEL_SOURCES)
	@mkdir -p $(@D)
	@echo "model: build $*"
	@$(MODEL_VERILATOR) --top-module $* -Mdir $(@D) -o test $(MODEL_SOURCES) $< > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Run every test and count the PASS and FAIL lines
model-test: $(MODEL_TESTS:%=$(MODEL_BUILD)/%/test)
	@passed=0; failed=0; \
	for test in $(MODEL_TESTS); do \
	  echo "model: run $$test"; \
	  $(MODEL_BUILD)/$$test/test > $(MODEL_BUILD)/$$test/run.log 2>&1; \
	  grep -v "^- " $(MODEL_BUILD)/$$test/run.log; \
	  if grep -q "^PASS $$test$$" $(MODEL_BUILD)/$$test/run.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run every test with a fault switched on, each must fail
MODEL_FAULTS := rsqrt_accuracy:+inject=3 \
                power_step_sums:+fault=sum_field_16 \
                power_step_sums:+fault=energy_active_means \
                memory_map:+inject=1 \
                memory_map:+sram_words=200 \
                memory_map:+sram_words=400 \
                flat_scene:+fault=no_norm_scale \
                flat_scene:+anomaly=1 \
                flat_scene:+score_bound=0 \
                seeded_basis:+fault=no_shift \
                seeded_basis:+fault=work_16 \
                seeded_basis:+gram_bound=0 \
                sram_port:+inject=collision \
                sram_port:+inject=late_write \
                sram_port:+inject=stale_sum \
                stream_rules:+late_tlast=1

model-test-fault: $(MODEL_TESTS:%=$(MODEL_BUILD)/%/test)
	@caught=0; missed=0; \
	for fault in $(MODEL_FAULTS); do \
	  test=$${fault%%:*}; plusarg=$${fault#*:}; \
	  echo "model: run $$test with $$plusarg"; \
	  $(MODEL_BUILD)/$$test/test $$plusarg > $(MODEL_BUILD)/$$test/fault.log 2>&1; \
	  if grep -q "^FAIL $$test$$" $(MODEL_BUILD)/$$test/fault.log; then caught=$$((caught + 1)); \
	  else missed=$$((missed + 1)); echo "model: $$test with $$plusarg did not fail"; fi; \
	done; \
	echo "$$caught faults caught, $$missed missed"; \
	test $$missed -eq 0
