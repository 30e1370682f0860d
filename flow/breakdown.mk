.PHONY: power-breakdown repair-census test-breakdown

# power of a sign-off run by group, kind of cell and unit: make power-breakdown SIGNOFF=RUN_FOLDER
# The registers' clock-pin share is read from the timer on the run's own database, parasitics and activity. That
# database is written by the open timer, in a schema that the router does not read, and the activity file calls
# the open timer's own commands, so this one step runs there.
SIGNOFF ?=
POWER_EXE ?= openroad
POWER_CORNER := typ_1p20V_25C
POWER_THREADS ?= 4
POWER_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(POWER_CORNER).lib
POWER_OUT := $(BUILD)/power_breakdown
power-breakdown:
	@test -n "$(SIGNOFF)" || (echo "FAIL  SIGNOFF must name a sign-off run folder"; exit 1)
	mkdir -p $(POWER_OUT)
	POWER_LIBS="$(POWER_STDCELL_LIB) $(wildcard $(SIGNOFF)/power/macro*.lib)" \
	  POWER_ODB=$(SIGNOFF)/layout/final.odb POWER_SPEF=$(SIGNOFF)/parasitics/$(POWER_CORNER).spef \
	  POWER_PORTS_SDC=$(SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(SIGNOFF)/activity/activity.tcl \
	  POWER_OUT=$(POWER_OUT)/clock_pins.tsv POWER_LOADS=$(POWER_OUT)/loads.tsv \
	  $(POWER_EXE) -no_splash -no_init -exit -threads $(POWER_THREADS) flow/power_groups.tcl \
	  > $(POWER_OUT)/power_groups.log 2>&1 || (tail -5 $(POWER_OUT)/power_groups.log; exit 1)
	python3 scripts/power_breakdown.py --instances $(SIGNOFF)/power/instances.tsv --groups $(SIGNOFF)/power/clocks.log \
	  --report $(SIGNOFF)/report.json --clock-pins $(POWER_OUT)/clock_pins.tsv --loads $(POWER_OUT)/loads.tsv \
	  --csv $(POWER_OUT)/power.csv --rst $(POWER_OUT)/power.rst > $(POWER_OUT)/power.log; \
	  status=$$?; cat $(POWER_OUT)/power.log; exit $$status

# cells and area that each step of the layout adds, resizes and removes:
# make repair-census [CENSUS_RESULTS=RESULTS_FOLDER] [SIGNOFF=RUN_FOLDER]
# Every stage is read again on each call, since another layout's folder can hold older databases than the tables.
CENSUS_RESULTS ?= $(RESULTS)
CENSUS_REPORT ?= $(if $(SIGNOFF),$(SIGNOFF)/report.json)
CENSUS_STAGES := 1_synth 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final
CENSUS_OUT := $(BUILD)/repair_census
repair-census:
	rm -rf $(CENSUS_OUT)
	mkdir -p $(CENSUS_OUT)
	for stage in $(CENSUS_STAGES); do \
	  [ -f $(CENSUS_RESULTS)/$$stage.odb ] || continue; \
	  CENSUS_ODB=$(CENSUS_RESULTS)/$$stage.odb CENSUS_OUT=$(CENSUS_OUT)/$$stage.tsv \
	    $(PNR_EXE) -exit -no_init -threads 1 flow/cell_census.tcl >> $(CENSUS_OUT)/census.log 2>&1 \
	    || { tail -5 $(CENSUS_OUT)/census.log; exit 1; }; \
	done
	python3 scripts/repair_census.py --results $(CENSUS_RESULTS) --tables $(CENSUS_OUT) --stages $(CENSUS_STAGES) \
	  $(if $(CENSUS_REPORT),--report $(CENSUS_REPORT)) --csv $(CENSUS_OUT)/census.csv --rst $(CENSUS_OUT)/census.rst \
	  > $(CENSUS_OUT)/repair_census.log; \
	  status=$$?; cat $(CENSUS_OUT)/repair_census.log; exit $$status

# Both scripts must fail on totals that do not add up, an unparsed line and a missing input, and pass the small
# good case. The census reads only its tables, so empty files stand in for the stage databases.
BREAKDOWN_CASES := tests/cases/breakdown
BREAKDOWN_TEST := $(BUILD)/test_breakdown
BREAKDOWN_STAGES := 3_3_place_gp 3_4_place_resized 3_5_place_dp
POWER_CASE = python3 scripts/power_breakdown.py --groups $(BREAKDOWN_CASES)/clocks.log \
  --report $(BREAKDOWN_CASES)/report.json --clock-pins $(BREAKDOWN_CASES)/clock_pins.tsv \
  --loads $(BREAKDOWN_CASES)/loads.tsv
CENSUS_CASE = python3 scripts/repair_census.py --results $(BREAKDOWN_TEST)/results --tables $(BREAKDOWN_CASES)/census \
  --stages $(BREAKDOWN_STAGES)
test-breakdown:
	rm -rf $(BREAKDOWN_TEST)
	mkdir -p $(BREAKDOWN_TEST)/results
	$(POWER_CASE) --instances $(BREAKDOWN_CASES)/instances.tsv > $(BREAKDOWN_TEST)/power_good.log
	grep -q "^PASS  6.620 mW in 11 parts and 2 units, 6.620 mW at sign-off" $(BREAKDOWN_TEST)/power_good.log
	grep -q "^u_lane0 .* 2.306 " $(BREAKDOWN_TEST)/power_good.log
	! $(POWER_CASE) --instances $(BREAKDOWN_CASES)/instances_total.tsv > $(BREAKDOWN_TEST)/power_total.log
	grep -q "^FAIL  power: rows add up to 6.720 mW, and the sign-off gives 6.620 mW" $(BREAKDOWN_TEST)/power_total.log
	grep -q "^FAIL  combinational_power: rows add up to 1.305 mW" $(BREAKDOWN_TEST)/power_total.log
	! $(POWER_CASE) --instances $(BREAKDOWN_CASES)/instances_unparsed.tsv > $(BREAKDOWN_TEST)/power_unparsed.log
	grep -q "^FAIL  .*instances_unparsed.tsv:9: unparsed line" $(BREAKDOWN_TEST)/power_unparsed.log
	! $(POWER_CASE) --instances $(BREAKDOWN_TEST)/none.tsv > $(BREAKDOWN_TEST)/power_missing.log
	grep -q "^FAIL  .*none.tsv" $(BREAKDOWN_TEST)/power_missing.log
	for stage in $(BREAKDOWN_STAGES); do touch $(BREAKDOWN_TEST)/results/$$stage.odb; done
	$(CENSUS_CASE) --report $(BREAKDOWN_CASES)/report.json > $(BREAKDOWN_TEST)/census_good.log
	grep -q "^PASS  6 cells and 72.00 um2" $(BREAKDOWN_TEST)/census_good.log
	grep -q "^removed synthesized cells  *-4  *0$$" $(BREAKDOWN_TEST)/census_good.log
	grep -q "^removed cells of the flow  *0  *-4$$" $(BREAKDOWN_TEST)/census_good.log
	grep -q "^net change  *+11  *+10$$" $(BREAKDOWN_TEST)/census_good.log
	! $(CENSUS_CASE) --report $(BREAKDOWN_CASES)/report_area.json > $(BREAKDOWN_TEST)/census_area.log
	grep -q "^FAIL  6 cells and 72.00 um2 .*, 6 and 75.00 um2 at sign-off" $(BREAKDOWN_TEST)/census_area.log
	rm $(BREAKDOWN_TEST)/results/3_4_place_resized.odb
	! $(CENSUS_CASE) > $(BREAKDOWN_TEST)/census_missing.log
	grep -q "^FAIL  .*3_4_place_resized.odb: missing stage database" $(BREAKDOWN_TEST)/census_missing.log
	@echo "the breakdown scripts fail on tests/cases/breakdown as they should"

TEST_PARTS += test-breakdown
