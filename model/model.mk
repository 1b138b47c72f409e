# Reference model tests

MODEL_BUILD := build/model
MODEL_SOURCES := model/had_model_pkg.sv model/tests/had_model_test_pkg.sv
MODEL_TESTS := rsqrt_accuracy power_step_sums memory_map flat_scene seeded_basis sram_port stream_rules
MODEL_VERILATOR := verilator --binary --timing -j 4 -Wno-WIDTH
MODEL_KNOWN_MISSES := model/tests/known_misses.txt

.PHONY: model-test model-test-fault model-known-misses
.NOTPARALLEL: model-test model-test-fault model-known-misses

# Build one test program
$(MODEL_BUILD)/%/test: model/tests/%.sv $(MODEL_SOURCES)
	@mkdir -p $(@D)
	@echo "model: build $*"
	@$(MODEL_VERILATOR) --top-module $* -Mdir $(@D) -o test $(MODEL_SOURCES) $< > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Run every test and hold its failures to the known misses
model-test: $(MODEL_TESTS:%=$(MODEL_BUILD)/%/test) model-known-misses
	@passed=0; failed=0; unexpected=0; \
	for test in $(MODEL_TESTS); do \
	  echo "model: run $$test"; \
	  $(MODEL_BUILD)/$$test/test > $(MODEL_BUILD)/$$test/run.log 2>&1; \
	  grep -v "^- " $(MODEL_BUILD)/$$test/run.log; \
	  reason=$$(awk -v test=$$test '$$1 == test { $$1 = ""; sub(/^ +/, ""); print; exit }' $(MODEL_KNOWN_MISSES)); \
	  if grep -q "^PASS $$test$$" $(MODEL_BUILD)/$$test/run.log; then \
	    passed=$$((passed + 1)); \
	    if [ -n "$$reason" ]; then \
	      echo "model: $$test passes but is listed as a known miss, remove it from $(MODEL_KNOWN_MISSES)"; \
	      unexpected=$$((unexpected + 1)); \
	    fi; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ -n "$$reason" ] && grep -q "^FAIL $$test$$" $(MODEL_BUILD)/$$test/run.log; then \
	      echo "model: $$test known miss: $$reason"; \
	    else \
	      echo "model: $$test failed"; \
	      unexpected=$$((unexpected + 1)); \
	    fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$unexpected -eq 0

# Check that every known miss names a model test and gives a reason
model-known-misses:
	@test -f $(MODEL_KNOWN_MISSES) || { echo "model: $(MODEL_KNOWN_MISSES) is missing"; exit 1; }
	@awk -v tests=" $(MODEL_TESTS) " 'NF == 0 { next } \
	  index(tests, " " $$1 " ") == 0 { print "model: known miss " $$1 " is not a model test"; bad = 1 } \
	  NF < 2 { print "model: known miss " $$1 " gives no reason"; bad = 1 } \
	  END { exit bad }' $(MODEL_KNOWN_MISSES)

# Run every test with a fault switched on, each must fail
MODEL_FAULTS := rsqrt_accuracy:+inject=3 \
                power_step_sums:+fault=sum_field_16 \
                power_step_sums:+fault=energy_active_means \
                memory_map:+inject=1 \
                memory_map:+inject_means=1 \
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
                sram_port:+inject=prefetch_buffer \
                sram_port:+inject=mean_register \
                sram_port:+inject=scale_slots \
                sram_port:+inject=no_deferral \
                stream_rules:+late_tlast=1

# A test listed as a known miss must fail a check that its plain run passes
model-test-fault: $(MODEL_TESTS:%=$(MODEL_BUILD)/%/test) model-known-misses
	@caught=0; missed=0; \
	for fault in $(MODEL_FAULTS); do \
	  test=$${fault%%:*}; plusarg=$${fault#*:}; \
	  echo "model: run $$test with $$plusarg"; \
	  $(MODEL_BUILD)/$$test/test $$plusarg > $(MODEL_BUILD)/$$test/fault.log 2>&1; \
	  if ! grep -q "^FAIL $$test$$" $(MODEL_BUILD)/$$test/fault.log; then \
	    missed=$$((missed + 1)); echo "model: $$test with $$plusarg did not fail"; \
	  elif awk -v test=$$test '$$1 == test { found = 1 } END { exit !found }' $(MODEL_KNOWN_MISSES); then \
	    $(MODEL_BUILD)/$$test/test > $(MODEL_BUILD)/$$test/plain.log 2>&1; \
	    grep "check failed" $(MODEL_BUILD)/$$test/plain.log > $(MODEL_BUILD)/$$test/plain.failures; \
	    if grep "check failed" $(MODEL_BUILD)/$$test/fault.log | grep -q -v -x -F -f $(MODEL_BUILD)/$$test/plain.failures; then \
	      caught=$$((caught + 1)); \
	    else \
	      missed=$$((missed + 1)); echo "model: $$test with $$plusarg failed no check beyond its known miss"; \
	    fi; \
	  else \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught faults caught, $$missed missed"; \
	test $$missed -eq 0
