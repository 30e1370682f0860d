# ECO sources: the frozen RTL and the bench in build/eco, with every patch of eco/ that targets them applied
ECO_DIR := build/eco
ECO_TREES := rtl tb tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort)
ECO_RUNS ?= +test=overlaps

.PHONY: eco-sources eco-units eco-bench test-eco-sources test-eco-bench-unpatched

$(eval $(call content_stamp,eco,design.json scripts/eco_sources.py $(ECO_PATCHES) $(ECO_FILES)))
# the copy's design.json names its files by absolute path, so that the copy's own bench runner can run inside it
$(ECO_DIR)/design.json: $(STAMPS)/eco.sha
	python3 scripts/eco_sources.py --design design.json --trees $(ECO_TREES) --patches $(ECO_PATCHES) \
	  --out $(abspath $(ECO_DIR))

eco-sources: $(ECO_DIR)/design.json

# the register port's unit bench, run by the copied runner so that its sources are the patched ones
eco-units: $(ECO_DIR)/design.json
	cd $(ECO_DIR) && $(PYTHON) tests/run_units.py --jobs $(TEST_JOBS) --out build/test regs

# top-level bench runs on the patched copy, in both simulators
# The copy's runner runs in the copy, where the bench reads the copy's vectors and the case check runs the copy's
# generator on the project's model.
ECO_BENCH = cd $(ECO_DIR) && DESIGN_JSON=design.json BENCH_OUT=bench SIMULATE=$(CURDIR)/tools/simulate.sh \
  PYTHONPATH=$(CURDIR) tests/run_bench.sh

eco-bench: $(ECO_DIR)/design.json
	$(ECO_BENCH) $(ECO_RUNS)

# the copy must fail on a patch that needs fuzz and on one that no longer applies
ECO_CASES := tests/cases/eco
test-eco-sources:
	mkdir -p $(TEST_OUT)/eco
	! python3 scripts/eco_sources.py --trees rtl --patches $(ECO_CASES)/fuzz.patch --out $(TEST_OUT)/eco/fuzz \
	  > $(TEST_OUT)/eco/fuzz.log 2>&1
	grep -q "^FAIL  $(ECO_CASES)/fuzz.patch does not apply cleanly" $(TEST_OUT)/eco/fuzz.log
	! python3 scripts/eco_sources.py --trees rtl --patches $(ECO_CASES)/release_1_1_regs.patch \
	  $(ECO_CASES)/release_1_1_regs.patch --out $(TEST_OUT)/eco/twice > $(TEST_OUT)/eco/twice.log 2>&1
	grep -q "^pass  $(ECO_CASES)/release_1_1_regs.patch" $(TEST_OUT)/eco/twice.log
	grep -q "^FAIL  $(ECO_CASES)/release_1_1_regs.patch does not apply cleanly" $(TEST_OUT)/eco/twice.log
	@echo "the ECO copy fails on a patch with fuzz and on one applied twice, as it should"

# the bench run overlaps must fail on a copy with release 1.1's register port, at the first transfers after a
# configuration reset and at a commit in the fourth edge after it
ECO_UNPATCHED := $(abspath $(TEST_OUT)/eco/unpatched)
ECO_UNPATCHED_LOG := $(ECO_UNPATCHED)/bench/verilator_test=overlaps.log
test-eco-bench-unpatched:
	mkdir -p $(TEST_OUT)/eco
	python3 scripts/eco_sources.py --design design.json --trees $(ECO_TREES) \
	  --patches $(ECO_CASES)/release_1_1_regs.patch --out $(ECO_UNPATCHED) > $(TEST_OUT)/eco/unpatched_sources.log 2>&1
	grep -q "tcr_sync #(.RESET_VALUE(1'b1)) u_core_running_sync" $(ECO_UNPATCHED)/rtl/tcr_regs.sv
	! (cd $(ECO_UNPATCHED) && DESIGN_JSON=design.json BENCH_OUT=bench SIMULATE=$(CURDIR)/tools/simulate.sh \
	  tests/run_bench.sh --verilator-only --no-case-check +test=overlaps) > $(TEST_OUT)/eco/unpatched.log 2>&1
	grep -q "STATUS at edge 3 reads 0x00000008, expected 0x0000000a" "$(ECO_UNPATCHED_LOG)"
	grep -q "STATUS at edge 3 reads 0x00000008, expected 0x0000000b" "$(ECO_UNPATCHED_LOG)"
	grep -q "state read from edge 3 gives 0x80000000 at edge 5, expected 0x80000000 at once" "$(ECO_UNPATCHED_LOG)"
	grep -q "commit from edge 4 acknowledged at edge 4, expected after the reload" "$(ECO_UNPATCHED_LOG)"
	grep -q "^BENCH FAIL" "$(ECO_UNPATCHED_LOG)"
	@echo "the overlap run fails on release 1.1's register port, as it should"

TEST_PARTS += test-eco-sources test-eco-bench-unpatched
