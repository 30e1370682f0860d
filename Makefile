include tools/flow.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: synth synth-report floorplan place cts grt route final def early check-floorplan check-slack test-check-floorplan lock validate

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.gds

def: $(BUILD)/tcr_placed.def

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/tcr_placed.def $(NETLIST)
	python3 scripts/check_floorplan.py --def $< --netlist $(NETLIST) --config flow/config.mk \
	  --pin-order flow/south_pins.txt

# the check must fail on a placement with an upright lower SRAM, a cell in a halo and misplaced pins
test-check-floorplan:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v \
	  --config flow/config.mk --pin-order flow/south_pins.txt > $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  macros: u_buffer.u_sram0.u_macro in R0 over u_buffer.u_sram1.u_macro in MX, found N and N" \
	  $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  keep-outs: 1 cells inside an SRAM" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pins: 1 ports on the east or west edge" $(BUILD)/check_floorplan_bad.log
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
include tools/eqcheck.mk
