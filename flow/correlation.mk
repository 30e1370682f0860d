.PHONY: correlation test-correlation-spread test-scale-rules

# the repairs' parasitics against the sign-off's on one routed layout: the placement estimate of the repairs before
# routing on the final database, and the routed repair's extraction on the routed one, each corner in a session of
# its own; make correlation [CORRELATION_RESULTS=RESULTS_FOLDER]
CORRELATION_RESULTS ?= $(RESULTS)
CORRELATION_OUT := $(BUILD)/correlation
# the router's extraction reads the rules with their capacitance times this factor, 1 as the routed repair reads them
CORRELATION_CAPACITANCE ?= 1
CORRELATION_RULES := $(CORRELATION_OUT)/rules_$(CORRELATION_CAPACITANCE).rules
CORRELATION_RUN = REPORT_SDC=constraints/tcr_func.sdc SRAM_MASTER=$(SRAM_MASTER) PLATFORM_DIR=$(PLATFORM_DIR) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_RULES=$(CORRELATION_RULES) \
  REPAIR_SETTINGS=tools/repair_settings.tcl \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/correlation.tcl
correlation:
	rm -rf $(CORRELATION_OUT) && mkdir -p $(CORRELATION_OUT)
	python3 scripts/scale_rules.py --rules $(PLATFORM_DIR)/rcx_patterns.rules --capacitance $(CORRELATION_CAPACITANCE) \
	  --out $(CORRELATION_RULES)
	for corner in slow fast; do \
	  for parasitics in signoff estimate extract; do \
	    odb=$(CORRELATION_RESULTS)/6_final.odb; [ $$parasitics = extract ] && odb=$(CORRELATION_RESULTS)/5_route.odb; \
	    REPORT_CORNER=$$corner REPORT_PARASITICS=$$parasitics REPORT_ODB=$$odb \
	      REPORT_SPEF=$(CORRELATION_RESULTS)/6_final_$$corner.spef REPORT_OUT=$(CORRELATION_OUT)/$${parasitics}_$$corner.txt \
	      $(CORRELATION_RUN) > $(CORRELATION_OUT)/$${parasitics}_$$corner.log 2>&1 \
	      || { tail -5 $(CORRELATION_OUT)/$${parasitics}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in slow fast; do \
	  for parasitics in estimate extract; do \
	    echo "== $$parasitics, $$corner corner"; \
	    python3 scripts/correlation_spread.py --signoff $(CORRELATION_OUT)/signoff_$$corner.txt \
	      --flow $(CORRELATION_OUT)/$${parasitics}_$$corner.txt || exit 1; \
	  done; \
	done | tee $(CORRELATION_OUT)/spread.log

# the spread must fail on an unparsed line, on a table that lacks the sign-off's endpoints and on a missing file
SPREAD_CASES := tests/cases/correlation
test-correlation-spread:
	mkdir -p $(TEST_OUT)
	python3 scripts/correlation_spread.py --signoff $(SPREAD_CASES)/spread_signoff.txt --flow $(SPREAD_CASES)/spread_flow.txt \
	  > $(TEST_OUT)/spread_good.log
	grep -q "endpoints the flow reads under 1.0 ns: n=2 median +0.050" $(TEST_OUT)/spread_good.log
	! python3 scripts/correlation_spread.py --signoff $(SPREAD_CASES)/spread_signoff.txt \
	  --flow $(SPREAD_CASES)/spread_bad.txt > $(TEST_OUT)/spread_bad.log 2>&1
	grep -q "^FAIL  .*spread_bad.txt:4: unparsed line" $(TEST_OUT)/spread_bad.log
	! python3 scripts/correlation_spread.py --signoff $(SPREAD_CASES)/spread_signoff.txt \
	  --flow $(SPREAD_CASES)/spread_short.txt > $(TEST_OUT)/spread_short.log 2>&1
	grep -q "^FAIL  2 of 3 sign-off endpoints missing" $(TEST_OUT)/spread_short.log
	! python3 scripts/correlation_spread.py --signoff $(SPREAD_CASES)/missing.txt \
	  --flow $(SPREAD_CASES)/spread_flow.txt > $(TEST_OUT)/spread_missing.log 2>&1
	grep -q "^FAIL  .*missing.txt" $(TEST_OUT)/spread_missing.log
	@echo "correlation_spread fails on tests/cases/correlation's bad tables, as it should"

TEST_PARTS += test-correlation-spread

# the scaled rules must take the factor on both capacitance columns of every capacitance table and on nothing
# else, and the script must fail on a short line
test-scale-rules:
	mkdir -p $(TEST_OUT)
	python3 scripts/scale_rules.py --rules $(SPREAD_CASES)/rules_good.rules --capacitance 2 \
	  --out $(TEST_OUT)/rules_scaled.rules > $(TEST_OUT)/rules_scaled.log
	grep -q "^3 capacitance lines" $(TEST_OUT)/rules_scaled.log
	grep -qx "0 0.26 0 0.0006875" $(TEST_OUT)/rules_scaled.rules
	grep -qx "0.21 0.0002 4e-05 0.00022" $(TEST_OUT)/rules_scaled.rules
	grep -qx "0.21 0.0002 6e-05 0.00022" $(TEST_OUT)/rules_scaled.rules
	! python3 scripts/scale_rules.py --rules $(SPREAD_CASES)/rules_bad.rules --capacitance 2 \
	  --out $(TEST_OUT)/rules_bad.rules > $(TEST_OUT)/rules_bad.log 2>&1
	grep -q "^FAIL  .*rules_bad.rules:18: unparsed line" $(TEST_OUT)/rules_bad.log
	@echo "scale_rules scales the capacitance tables alone and fails on a short line, as it should"

TEST_PARTS += test-scale-rules
