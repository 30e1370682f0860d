include tools/sim.mk

PYTHON ?= python3
TEST_JOBS ?= 4
TEST_PARALLEL ?= 1
TEST_OUT := build/test
TEST_PARTS := test-model test-tables test-runner test-units test-bench test-latency test-latency-limits reset-sim test-reset-sim \
  test-scan-sim test-check-floorplan test-check-slack test-check-route test-check-reports test-check-handoff \
  test-check-correlation test-fill
TEST_RESULTS := $(TEST_OUT)/parts

.PHONY: test $(TEST_PARTS)

# every part runs, even after one has failed, TEST_PARALLEL parts at a time
# Parts side by side write to folders of their own. Each one's output is then held back and printed whole when it
# ends, to avoid interleaved lines.
test:
	@rm -rf $(TEST_RESULTS)
	@mkdir -p $(TEST_RESULTS)
	@$(MAKE) --no-print-directory -j $(TEST_PARALLEL) $(if $(filter-out 1,$(TEST_PARALLEL)),--output-sync=recurse) \
	  $(addprefix $(TEST_RESULTS)/,$(TEST_PARTS))
	@passed=0; failed=0; \
	for part in $(TEST_PARTS); do \
	  if [ "$$(cat $(TEST_RESULTS)/$$part 2> /dev/null)" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(TEST_RESULTS)/%:
	@echo "== $*"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $*; then \
	  echo pass > $@; echo "pass  $*  $$(( $$(date +%s) - start )) s"; \
	else \
	  echo FAIL > $@; echo "FAIL  $*  $$(( $$(date +%s) - start )) s"; \
	fi

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

test-tables:
	$(PYTHON) scripts/gen_tables.py --check

test-units:
	$(PYTHON) tests/run_units.py --jobs $(TEST_JOBS) --out $(TEST_OUT)

test-bench:
	tests/run_bench.sh

test-latency:
	tests/run_latency.sh

# the latency bench must fail when a loop takes more cycles than its limit, here one cycle below the figures
test-latency-limits:
	! LATENCY_OUT=$(TEST_OUT)/latency_limits tests/run_latency.sh +timing_limit=9 +carrier_limit=6
	grep -q "^ERROR timing_loop_cycles: 10 cycles, above the limit of 9" $(TEST_OUT)/latency_limits/latency.log
	grep -q "^ERROR carrier_loop_cycles: 7 cycles, above the limit of 6" $(TEST_OUT)/latency_limits/latency.log
	grep -q "^LATENCY FAIL" $(TEST_OUT)/latency_limits/latency.log
	@echo "the latency bench fails on limits below its figures, as it should"

# the unit runner must fail on a simulator that never passes, without SIM, and when nothing runs
test-runner:
	mkdir -p $(TEST_OUT)/runner
	! SIM=true $(PYTHON) tests/run_units.py --only four-state --out $(TEST_OUT)/runner window \
	  > $(TEST_OUT)/runner/no_pass.log 2>&1
	grep -q "^0 passed, 2 failed$$" $(TEST_OUT)/runner/no_pass.log
	! SIM= $(PYTHON) tests/run_units.py --only four-state --out $(TEST_OUT)/runner farrow \
	  > $(TEST_OUT)/runner/no_simulator.log 2>&1
	grep -q "SIM is not set" $(TEST_OUT)/runner/no_simulator.log
	! $(PYTHON) tests/run_units.py --only four-state --case none --out $(TEST_OUT)/runner farrow \
	  > $(TEST_OUT)/runner/no_run.log 2>&1
	grep -q "no run was made" $(TEST_OUT)/runner/no_run.log
	@echo "run_units.py fails on a simulator without BENCH PASS, without SIM and with no run, as it should"

# the slack gate must fail on negative slack that the pending list lacks, and on a report without slack
test-check-slack:
	! $(PYTHON) scripts/check_slack.py --report tests/cases/slack/negative.rpt \
	  --pending tests/cases/slack/pending_empty --key placed_setup_slack
	! $(PYTHON) scripts/check_slack.py --report tests/cases/slack/empty.rpt \
	  --pending tests/cases/slack/pending_empty --key placed_setup_slack
	! $(PYTHON) scripts/check_slack.py --report tests/cases/slack/negative_hold.rpt --check hold \
	  --pending tests/cases/slack/pending_empty --key filled_hold_slack_func_fast
	$(PYTHON) scripts/check_slack.py --report tests/cases/slack/negative_hold.rpt --check setup \
	  --pending tests/cases/slack/pending_empty --key filled_setup_slack_func_slow

# the fill rules must refuse fill nearer the wires than the PDK allows or sizes off the layout grid, and the grounded
# copy of a DEF a fill shape that it cannot read
FILL_STEPS := --stepped "Metal2" --width-step 0.1 --length-step 0.5
test-fill:
	mkdir -p $(BUILD)/fill_bad
	! python3 scripts/fill_rules.py --pdk-rules $(PDK_RULES) --layers "Metal2 TopMetal1" --min-width 1.0 --space 0.42 \
	  $(FILL_STEPS) --to-wires 0.3 --top-to-wires 3.0 --edge 1.0 --out $(BUILD)/fill_bad/rules.json \
	  > $(BUILD)/fill_bad/rules.log 2>&1
	grep -q "^FAIL  Metal2 fill 0.3 um from wires, below the PDK's 0.42 um" $(BUILD)/fill_bad/rules.log
	! python3 scripts/fill_rules.py --pdk-rules $(PDK_RULES) --layers "Metal2" --min-width 1.0 --space 0.3 \
	  $(FILL_STEPS) --to-wires 0.42 --top-to-wires 3.0 --edge 1.0 --out $(BUILD)/fill_bad/rules.json \
	  > $(BUILD)/fill_bad/space.log 2>&1
	grep -q "^FAIL  Metal2 fill space 0.3 um below 0.42 um" $(BUILD)/fill_bad/space.log
	! python3 scripts/fill_rules.py --pdk-rules $(PDK_RULES) --layers "Metal2" --min-width 1.0 --space 0.42 \
	  --stepped "Metal2" --width-step 0.123 --length-step 0.5 --to-wires 0.42 --top-to-wires 3.0 --edge 1.0 \
	  --out $(BUILD)/fill_bad/rules.json > $(BUILD)/fill_bad/step.log 2>&1
	grep -q "^FAIL  Metal2 fill step 0.123 um off the 0.005 um grid" $(BUILD)/fill_bad/step.log
	python3 scripts/fill_rules.py --pdk-rules $(PDK_RULES) --layers "Metal2" --min-width 1.0 --space 0.42 \
	  $(FILL_STEPS) --to-wires 0.42 --top-to-wires 3.0 --edge 1.0 --out $(BUILD)/fill_bad/good.json
	python3 -c 'import json, sys; fill = json.load(open(sys.argv[1]))["layers"]["Metal2"]["non-opc"]; \
	  sizes = list(zip(fill["width"], fill["height"])); \
	  sys.exit(not (len(sizes) == 369 and sizes[0] == (5.0, 5.0) and sizes[-1] == (1.0, 1.0) \
	    and min(fill["width"]) == 1.0 and max(fill["height"]) == 5.0))' $(BUILD)/fill_bad/good.json
	! python3 scripts/fill_ground.py --def tests/cases/fill/bad.def --out $(BUILD)/fill_bad/bad.def \
	  > $(BUILD)/fill_bad/ground.log 2>&1
	grep -q "^FAIL  unparsed fill line: - LAYER Metal2 POLYGON" $(BUILD)/fill_bad/ground.log
	python3 scripts/fill_ground.py --def tests/cases/fill/good.def --out $(BUILD)/fill_bad/good.def
	grep -q "^SPECIALNETS 2 ;" $(BUILD)/fill_bad/good.def
	grep -q "+ RECT Metal2 ( 1000 1000 ) ( 2000 6000 )" $(BUILD)/fill_bad/good.def
	! grep -q "^FILLS" $(BUILD)/fill_bad/good.def
	@echo "the fill scripts fail on tests/cases/fill and bad settings, as they should"
