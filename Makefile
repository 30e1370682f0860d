include tools/flow.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: synth synth-report floorplan place cts grt route final gds def early check-route test-check-route \
  signoff signoff-run ir-sources check-reports test-check-reports \
  equivalence-routed scan-sim-routed handoff check-floorplan check-slack test-check-floorplan lock validate

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.def

gds: $(RESULTS)/6_final.gds

# hand-off views: GDS, LEF, netlist, SPEF, constraints and a timing model for each corner
# Each model is written in a session of its own with one corner loaded, from the constraints without their
# driving cells, whose delay the model would otherwise count into every arc.
HANDOFF := build/handoff
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tcr.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/tcr.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/tcr.spef
	cp constraints/tcr_func.sdc constraints/tcr_shift.sdc $(HANDOFF)/
	grep -v "set_driving_cell" constraints/tcr_func.sdc > $(HANDOFF)/model.sdc
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF)/model.sdc HANDOFF_SPEF=$(RESULTS)/6_final.spef HANDOFF_DIR=$(HANDOFF) \
	  SRAM_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  $(PNR_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || exit 1; \
	done
	rm $(HANDOFF)/model.sdc
	ls $(HANDOFF)

# the sign-off: the layout from this checkout, the sign-off command on it, the project's own checks of the targets
# that the command does not measure, and the hand-off views of the same layout; every part runs
SIGNOFF_RUN ?= release
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := signoff-run check-floorplan check-route check-reports equivalence-routed scan-sim-routed \
  reset-sim-netlist test-latency handoff

signoff: $(RESULTS)/6_final.gds
	@passed=0; failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  if $(MAKE) --no-print-directory $$part; then \
	    passed=$$((passed + 1)); echo "pass  $$part"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$part"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/tcr.toml --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN) -j $(THREADS) $(SIGNOFF_ARGS)

# feed points of the static ir-drop analysis, both ends of every TopMetal1 strap, from the routed grid
ir-sources: $(RESULTS)/6_final.def
	python3 scripts/ir_sources.py --def $< --out signoff/tcr.sources.toml

# window region and lanes, read-path slack and the srams' clock advance, from the final report
check-reports: $(RESULTS)/6_final.def
	python3 scripts/check_reports.py --report $(LOGS)/6_report.log

# the check must fail on a stray window cell, negative read slack, a distant lane and a late or missing sram
test-check-reports:
	mkdir -p $(BUILD)
	! python3 scripts/check_reports.py --report tests/cases/reports/final_bad.log > $(BUILD)/check_reports_bad.log
	grep -q "^FAIL  window: 2 of 18213 cells outside the region" $(BUILD)/check_reports_bad.log
	grep -q "^FAIL  window: worst read-path slack -0.031 ns" $(BUILD)/check_reports_bad.log
	grep -q "^FAIL  window: u_lane1 47.2 um from the region" $(BUILD)/check_reports_bad.log
	grep -q "^FAIL  clocks: 7 SRAM lines, 8 expected" $(BUILD)/check_reports_bad.log
	grep -q "^FAIL  clocks: u_buffer.u_sram4.u_macro 0.574 ns ahead" $(BUILD)/check_reports_bad.log
	! grep -q "^FAIL  clocks: u_buffer.u_sram5" $(BUILD)/check_reports_bad.log
	! python3 scripts/check_reports.py --report tests/cases/slack/empty.rpt > $(BUILD)/check_reports_empty.log
	grep -q "^FAIL  .*no window region or read path line" $(BUILD)/check_reports_empty.log
	@echo "check_reports fails on tests/cases/reports/final_bad.log and on a report without its lines, as it should"

# routed layout: router DRC, wiring, unrouted nets and slack against the pending list
check-route: $(RESULTS)/6_final.def
	ODB_FILE=$(RESULTS)/6_final.odb $(PNR_EXE) -exit -no_init tools/route_check.tcl > $(BUILD)/route_check.log 2>&1
	python3 scripts/check_route.py --router-log $(LOGS)/5_2_route.log --check-log $(BUILD)/route_check.log \
	  --report $(LOGS)/6_report.log
	@grep -h "^clock report:\|^window" $(LOGS)/6_report.log

# the check must fail on router violations, a wiring fault, an unrouted net and unlisted negative slack
test-check-route:
	! python3 scripts/check_route.py --router-log tests/cases/route/router.log --check-log tests/cases/route/check.log \
	  --report tests/cases/route/report.log --pending tests/cases/slack/pending_empty > $(BUILD)/check_route_bad.log
	grep -q "^FAIL  route: 3 router DRC violations" $(BUILD)/check_route_bad.log
	grep -q "^FAIL  route: 1 wiring faults" $(BUILD)/check_route_bad.log
	grep -q "^FAIL  route: 1 unrouted nets" $(BUILD)/check_route_bad.log
	grep -q "^FAIL  routed_setup_slack -0.120 ns" $(BUILD)/check_route_bad.log
	@echo "check_route fails on tests/cases/route as it should"

# the routed netlist, scan chains and all, against the RTL and through a scan shift
equivalence-routed: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_JOB=synthesized
	$(MAKE) --no-print-directory equivalence-netlists GOLDEN=$(NETLIST) CANDIDATE=$(RESULTS)/6_final.v EQUIVALENCE_JOB=routed

scan-sim-routed: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim NETLIST=$(RESULTS)/6_final.v

def: $(BUILD)/tcr_placed.def

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/tcr_placed.def $(NETLIST)
	python3 scripts/check_floorplan.py --def $< --netlist $(NETLIST) --config flow/config.mk \
	  --pin-order flow/south_pins.txt

# the check must fail on a placement with an upright lower SRAM, a cell in a halo, misplaced pins, a core far too
# large for its cells, no window region and no chains
test-check-floorplan:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v \
	  --config flow/config.mk --pin-order flow/south_pins.txt > $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  macros: u_buffer.u_sram0.u_macro in R0 over u_buffer.u_sram1.u_macro in MX, found N and N" \
	  $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  keep-outs: 1 cells inside an SRAM" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pins: 1 ports on the east or west edge" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pins: the south edge holds exactly the 165 ports of the order file" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  outline: starting utilization 0.0349" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  window: region u_window defined" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  scan: chain 0 runs from scan_in\[0\] through 0 flops" $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan fails on tests/cases/floorplan_bad.def as it should"

# negative placed slack must stand in signoff/pending
check-slack: $(RESULTS)/3_place.odb
	python3 scripts/check_slack.py --report $(LOGS)/3_5_place_dp.log \
	  --key placed_setup_slack

# sign-off: configuration, locked limits and the constraints of the placed design
validate:
	signoff validate signoff/tcr.toml

lock:
	signoff run signoff/tcr.toml --only lock --out $(SIGNOFF_OUT)/lock

early: $(BUILD)/tcr_placed.def
	signoff run signoff/tcr.toml --early $< --out $(SIGNOFF_OUT)/early

include tests/tests.mk
include tests/reset_sim.mk
include tests/scan_sim.mk
include tools/equivalence.mk
