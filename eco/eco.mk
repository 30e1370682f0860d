# ECO sources: the frozen RTL and the bench in build/eco, with every patch of eco/ that targets them applied
ECO_DIR := build/eco
ECO_TREES := rtl tb tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort)
ECO_RUNS ?= +test=overlaps

.PHONY: eco-sources eco-units eco-bench test-eco-sources

$(eval $(call content_stamp,eco,design.json scripts/eco_sources.py $(ECO_PATCHES) $(ECO_FILES)))
$(ECO_DIR)/design.json: $(STAMPS)/eco.sha
	python3 scripts/eco_sources.py --design design.json --trees $(ECO_TREES) --patches $(ECO_PATCHES) --out $(ECO_DIR)

eco-sources: $(ECO_DIR)/design.json

# the register port's unit bench, run by the copied runner so that its sources are the patched ones
eco-units: $(ECO_DIR)/design.json
	cd $(ECO_DIR) && $(PYTHON) tests/run_units.py --jobs $(TEST_JOBS) --out build/test regs

# top-level bench runs on the patched copy
eco-bench: $(ECO_DIR)/design.json
	DESIGN_JSON=$(ECO_DIR)/design.json BENCH_OUT=$(ECO_DIR)/bench tests/run_bench.sh --verilator-only --no-case-check \
	  $(ECO_RUNS)

# the copy must fail on a patch that needs fuzz and on one that no longer applies
test-eco-sources:
	mkdir -p $(TEST_OUT)/eco
	! python3 scripts/eco_sources.py --trees rtl --patches tests/cases/eco/fuzz.patch --out $(TEST_OUT)/eco/fuzz \
	  > $(TEST_OUT)/eco/fuzz.log 2>&1
	grep -q "^FAIL  tests/cases/eco/fuzz.patch does not apply cleanly" $(TEST_OUT)/eco/fuzz.log
	! python3 scripts/eco_sources.py --trees rtl --patches eco/status_reset.patch eco/status_reset.patch \
	  --out $(TEST_OUT)/eco/twice > $(TEST_OUT)/eco/twice.log 2>&1
	grep -q "^FAIL  eco/status_reset.patch does not apply cleanly" $(TEST_OUT)/eco/twice.log
	@echo "the ECO copy fails on a patch with fuzz and on one applied twice, as it should"

TEST_PARTS += test-eco-sources
