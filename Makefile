include tools/flow.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: timing-filled density synth synth-report floorplan place cts grt route final gds def early check-route test-check-route \
  signoff signoff-run signoff-eco signoff-run-eco ir-sources check-reports test-check-reports timing-report check-correlation \
  test-check-correlation \
  equivalence-routed scan-sim-routed handoff check-handoff test-check-handoff check-floorplan check-slack \
  test-check-floorplan lock validate

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.def

gds: $(RESULTS)/6_final.gds

# fill rules from the PDK's filler rules and the settings of flow/fill.mk
include flow/fill.mk
PDK_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
$(eval $(call content_stamp,fill,flow/fill.mk scripts/fill_rules.py $(PDK_RULES)))
$(FILL_RULES): $(STAMPS)/fill.sha
	python3 scripts/fill_rules.py --pdk-rules $(PDK_RULES) --layers "$(FILL_LAYERS)" --min-width $(FILL_MIN_WIDTH) --space $(FILL_SPACE) \
	  --stepped "$(FILL_STEPPED_LAYERS)" --width-step $(FILL_WIDTH_STEP) --length-step $(FILL_LENGTH_STEP) \
	  --to-wires $(FILL_TO_WIRES) --top-to-wires $(FILL_TOP_TO_WIRES) --edge $(FILL_EDGE) --out $@

# parasitics of each corner from the final DEF, by the extractor that the sign-off runs
# The router's own extraction reads the worst setup path 80 ps faster than the sign-off does, so the timing report
# and the hand-off take these. The rules are nominal only, and the slow and fast corners read their capacitance
# times 1.12 and 0.88, as the sign-off does.
EXTRACT_EXE ?= openroad
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
EXTRACT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_MASTER).lef
$(eval $(call content_stamp,extract,flow/extract.tcl))
SPEF_SLOW := $(RESULTS)/6_final_slow.spef $(RESULTS)/6_filled_slow.spef
$(SPEF_SLOW): $(RESULTS)/%_slow.spef: $(RESULTS)/%.def $(STAMPS)/extract.sha
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$(RESULTS)/$*_typ.spef \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(EXTRACT_EXE) -no_splash -exit -no_init -threads $(THREADS) flow/extract.tcl > $(LOGS)/$*_extract.log 2>&1 \
	  || (tail -5 $(LOGS)/$*_extract.log; exit 1)
	for corner in fast:0.88 slow:1.12; do \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $${corner#*:} PF/" $(RESULTS)/$*_typ.spef > $(RESULTS)/$*_$${corner%:*}.spef; \
	  grep -q "^\*C_UNIT $${corner#*:} PF$$" $(RESULTS)/$*_$${corner%:*}.spef || exit 1; \
	done
$(SPEF_SLOW:_slow.spef=_fast.spef): $(RESULTS)/%_fast.spef: $(RESULTS)/%_slow.spef
	@test -f $@

# The extractor reads the fill of the DEF as no wiring at all, as the sign-off's extraction does. A copy of the final
# DEF carries the fill as one grounded special net instead, so coupling to the floating fill counts in full as
# capacitance to ground, the pessimistic side.
$(RESULTS)/6_filled.def: $(RESULTS)/6_final.def scripts/fill_ground.py
	python3 scripts/fill_ground.py --def $< --out $@

# final timing with the fill, setup at the slow corner and hold at the fast, in both modes
$(eval $(call content_stamp,fill_timing,flow/timing_report.tcl flow/clock_report.tcl flow/window_report.tcl \
  constraints/tcr_func.sdc constraints/tcr_shift.sdc))
FILL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/timing_filled_$(mode)_$(corner).log))
$(FILL_TIMING): $(BUILD)/timing_filled_%.log: $(RESULTS)/6_filled_slow.spef $(RESULTS)/6_filled_fast.spef $(STAMPS)/fill_timing.sha
	REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_ODB=$(RESULTS)/6_final.odb \
	  REPORT_SPEF=$(RESULTS)/6_filled_$(lastword $(subst _, ,$*)).spef \
	  REPORT_SDC=constraints/tcr_$(firstword $(subst _, ,$*)).sdc SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/timing_report.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	mv $@.tmp $@

# density of each layer over the outline and in the 800 um windows of the PDK's rules
PYTHON_EXE ?= python3
density: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/density_report.py --gds $< --jobs 4 --json $(BUILD)/density.json | tee $(BUILD)/density.log

# setup and hold with the fill must not fall below zero in either mode at either corner, unless signoff/pending
# lists the key
timing-filled: $(FILL_TIMING) $(BUILD)/timing_slow.log $(BUILD)/timing_fast.log
	@for log in $^; do \
	  printf "%-44s %s\n" $$log "$$(grep -h '^worst slack' $$log | tr '\n' ' ')"; \
	done
	@failed=0; \
	for log in $(FILL_TIMING); do \
	  for check in setup hold; do \
	    python3 scripts/check_slack.py --report $$log --check $$check \
	      --key filled_$${check}_slack_$$(basename $$log .log | sed 's/^timing_filled_//') || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# final timing at each corner on those parasitics, one corner a session as at sign-off, with the window and clock
# figures at the slow corner
TIMING_REPORTS := $(BUILD)/timing_slow.log $(BUILD)/timing_fast.log
$(eval $(call content_stamp,timing_report,flow/timing_report.tcl flow/clock_report.tcl flow/window_report.tcl \
  constraints/tcr_func.sdc))
$(TIMING_REPORTS): $(BUILD)/timing_%.log: $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef $(STAMPS)/timing_report.sha
	REPORT_CORNER=$* REPORT_ODB=$(RESULTS)/6_final.odb REPORT_SPEF=$(RESULTS)/6_final_$*.spef \
	  REPORT_SDC=constraints/tcr_func.sdc SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/timing_report.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	mv $@.tmp $@

timing-report: $(TIMING_REPORTS)

# the flow's final timing against the sign-off's, worst slack and worst 20 endpoints at each corner
SIGNOFF_TIMING = $(SIGNOFF_OUT)/$(SIGNOFF_RUN)/timing/func
check-correlation: $(TIMING_REPORTS)
	python3 scripts/check_correlation.py --report $(TIMING_REPORTS) \
	  --setup $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv --hold $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv

# the check must fail on a flow that reads better than the sign-off, on an endpoint either side lacks and on a short
# report; it leaves the latches' data pins that a report names out of the setup lists, and fails on them unnamed
test-check-correlation:
	mkdir -p $(BUILD)
	! python3 scripts/check_correlation.py --report tests/cases/correlation/timing_bad.log \
	  --setup tests/cases/correlation/setup.tsv --hold tests/cases/correlation/hold.tsv \
	  > $(BUILD)/check_correlation_bad.log
	grep -q "^FAIL  setup: worst slack 0.120 ns in the flow, 0.087 ns at sign-off, +33 ps" $(BUILD)/check_correlation_bad.log
	grep -q "^FAIL  setup: u_buffer.spare\$$_DFF_P_/D is not timed at sign-off" $(BUILD)/check_correlation_bad.log
	grep -q "^FAIL  setup: u_timing.u_filter.integral\[3\]\$$_DFF_P_/D at 0.100 ns at sign-off is not among" \
	  $(BUILD)/check_correlation_bad.log
	grep -q "^FAIL  setup: worst 20 endpoints of each side read +33 to" $(BUILD)/check_correlation_bad.log
	grep -q "^FAIL  hold: 19 endpoint lines in the final report, 20 expected" $(BUILD)/check_correlation_bad.log
	! python3 scripts/check_correlation.py --report tests/cases/correlation/timing_bad.log \
	  --setup tests/cases/correlation/missing.tsv --hold tests/cases/correlation/hold.tsv \
	  > $(BUILD)/check_correlation_missing.log
	grep -q "^FAIL  .*missing.tsv" $(BUILD)/check_correlation_missing.log
	python3 scripts/check_correlation.py --report tests/cases/correlation/timing_latch.log \
	  --setup tests/cases/correlation/setup_latch.tsv --hold tests/cases/correlation/hold_latch.tsv \
	  > $(BUILD)/check_correlation_latch.log
	grep -q "^info  setup: 3 latch data pins at sign-off" $(BUILD)/check_correlation_latch.log
	! python3 scripts/check_correlation.py --report tests/cases/correlation/timing_latch_unnamed.log \
	  --setup tests/cases/correlation/setup_latch.tsv --hold tests/cases/correlation/hold_latch.tsv \
	  > $(BUILD)/check_correlation_unnamed.log
	grep -q "^FAIL  setup: u_buffer.u_segments.g_bank\[0\].g_entry\[17\].stored\[11\]\$$_DLATCH_P_/D at 0.000 ns" \
	  $(BUILD)/check_correlation_unnamed.log
	@echo "check_correlation fails on tests/cases/correlation as it should"

# hand-off views: GDS, LEF, netlist, constraints, and the parasitics of each corner without and with the fill, and a
# timing model of each corner from the parasitics with the fill, which the GDS carries
# Each model is written in a session of its own with one corner loaded, from the constraints without their
# driving cells, whose delay the model would otherwise count into every arc.
HANDOFF := build/handoff
# $(1) the layout's results, $(2) the hand-off folder
define handoff_views
	rm -rf $(2) && mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/tcr.gds
	cp $(1)/6_final_slow.spef $(2)/tcr_slow.spef
	cp $(1)/6_final_fast.spef $(2)/tcr_fast.spef
	cp $(1)/6_filled_slow.spef $(2)/tcr_slow_filled.spef
	cp $(1)/6_filled_fast.spef $(2)/tcr_fast_filled.spef
	for mode in func shift; do \
	  HANDOFF_ODB=$(1)/6_final.odb HANDOFF_SPEF=$(2)/tcr_slow.spef \
	  HANDOFF_MODE_SDC=constraints/tcr_$$mode.sdc HANDOFF_OUT=$(2)/tcr_$$mode.sdc SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init flow/handoff_sdc.tcl > $(2)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	grep -v "set_driving_cell" constraints/tcr_func.sdc > $(2)/model.sdc
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(1)/6_final.odb \
	  HANDOFF_SDC=$(2)/model.sdc HANDOFF_SPEF=$(2)/tcr_$${corner}_filled.spef HANDOFF_DIR=$(2) \
	  SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init flow/handoff.tcl > $(2)/$$corner.log 2>&1 || exit 1; \
	done
	rm $(2)/model.sdc
	ls $(2)
endef
handoff: $(RESULTS)/6_final.gds $(SPEF_SLOW) $(SPEF_SLOW:_slow.spef=_fast.spef)
	$(call handoff_views,$(RESULTS),$(HANDOFF))

# hand-off views as an integrator reads them: each constraint file and model in a fresh timer session, the models at
# the port budgets against the flow's final timing with the fill, and the abstract against the final DEF; every part
# runs
HANDOFF_TIMER = python3 scripts/check_handoff.py --timer "$(PNR_EXE) -exit -no_init" \
  $(addprefix --allow ,$(TIMER_ALLOWED))
# $(1) the layout's results, $(2) the hand-off folder, $(3) the folder of its timing reports, $(4) the check's folder
define check_handoff_views
	@failed=0; \
	$(HANDOFF_TIMER) --script flow/check_sdc.tcl --out $(4) sdc --netlist $(2)/tcr.v \
	  --spef $(2)/tcr_slow.spef $(2)/tcr_func.sdc $(2)/tcr_shift.sdc || failed=1; \
	$(HANDOFF_TIMER) --script flow/check_model.tcl --out $(4) model --model $(2)/tcr_slow.lib \
	  --corner slow_1p08V_125C --check setup --flow-report $(3)/timing_filled_func_slow.log || failed=1; \
	$(HANDOFF_TIMER) --script flow/check_model.tcl --out $(4) model --model $(2)/tcr_fast.lib \
	  --corner fast_1p32V_m40C --check hold --flow-report $(3)/timing_filled_func_fast.log || failed=1; \
	python3 scripts/check_lef.py --lef $(2)/tcr.lef --def $(1)/6_final.def || failed=1; \
	[ $$failed -eq 0 ]
endef
check-handoff: $(BUILD)/timing_filled_func_slow.log $(BUILD)/timing_filled_func_fast.log
	$(call check_handoff_views,$(RESULTS),$(HANDOFF),$(BUILD),$(BUILD)/handoff_check)

# the checks must fail on constraints that source a missing file or name a missing port, on a model that loads with
# warnings, leaves ports untimed and disagrees with the sign-off's or the flow's slack, on a flow report with an
# unparsed line, another corner's lines or no clock arrival, and on an abstract whose pins, supplies,
# obstructions and layers differ from the DEF; and pass the small views that are right
HANDOFF_CASES := tests/cases/handoff
test-check-handoff:
	mkdir -p $(BUILD)/handoff_bad
	! $(HANDOFF_TIMER) --script flow/check_sdc.tcl --out $(BUILD)/handoff_bad sdc --netlist $(HANDOFF_CASES)/block.v \
	  --spef $(HANDOFF_CASES)/block.spef $(HANDOFF_CASES)/source_missing.sdc $(HANDOFF_CASES)/unmatched.sdc \
	  > $(BUILD)/handoff_bad/check_sdc.log
	grep -q "^FAIL  source_missing.sdc: line 6 reads another file: source clock_arrival.tcl" \
	  $(BUILD)/handoff_bad/check_sdc.log
	grep -q "^FAIL  source_missing.sdc: reading stopped: .*clock_arrival.tcl" $(BUILD)/handoff_bad/check_sdc.log
	grep -q "^FAIL  source_missing.sdc: check_setup finds .*input ports missing set_input_delay" \
	  $(BUILD)/handoff_bad/check_sdc.log
	grep -q "^FAIL  unmatched.sdc: constraints read with 3 warnings or errors, the first: .*smp_vald" \
	  $(BUILD)/handoff_bad/check_sdc.log
	grep -q "^FAIL  unmatched.sdc: check_setup finds .*output port missing set_output_delay" \
	  $(BUILD)/handoff_bad/check_sdc.log
	$(HANDOFF_TIMER) --script flow/check_sdc.tcl --out $(BUILD)/handoff_bad sdc --netlist $(HANDOFF_CASES)/block.v \
	  --spef $(HANDOFF_CASES)/block.spef $(HANDOFF_CASES)/good.sdc > $(BUILD)/handoff_bad/check_sdc_good.log
	! $(HANDOFF_TIMER) --script flow/check_model.tcl --out $(BUILD)/handoff_bad model \
	  --model $(HANDOFF_CASES)/model_bad.lib --corner slow_1p08V_125C --check setup \
	  --signoff $(HANDOFF_CASES)/signoff_run > $(BUILD)/handoff_bad/check_model.log
	grep -q "^FAIL  model_bad.lib: loads in a fresh session with 4 warnings or errors, the first: .*cfg_clock" \
	  $(BUILD)/handoff_bad/check_model.log
	grep -q "^FAIL  setup at slow_1p08V_125C, chips: model 1.373 ns at chp_valid\[1\], sign-off 3.111 ns" \
	  $(BUILD)/handoff_bad/check_model.log
	grep -q "^FAIL  setup at slow_1p08V_125C, register port: 3 of 9 ports have no timed path in the model" \
	  $(BUILD)/handoff_bad/check_model.log
	grep -q "^FAIL  .*sta.tsv: unparsed slack line" $(BUILD)/handoff_bad/check_model.log
	grep -q "^PASS  setup at slow_1p08V_125C, samples: model 3.248 ns" $(BUILD)/handoff_bad/check_model.log
	! $(HANDOFF_TIMER) --script flow/check_model.tcl --out $(BUILD)/handoff_bad model \
	  --model $(HANDOFF_CASES)/model_bad.lib --corner slow_1p08V_125C --check setup \
	  --flow-report $(HANDOFF_CASES)/flow_timing_bad.log > $(BUILD)/handoff_bad/check_model_flow.log
	grep -q "^FAIL  .*flow_timing_bad.log: unparsed line: port setup slow cfg_wdata\[0\]" \
	  $(BUILD)/handoff_bad/check_model_flow.log
	grep -q "^FAIL  .*flow_timing_bad.log: lines of corner fast, slow expected" $(BUILD)/handoff_bad/check_model_flow.log
	grep -q "^FAIL  setup at slow_1p08V_125C, chips: model 1.373 ns at chp_valid\[1\], flow 3.111 ns" \
	  $(BUILD)/handoff_bad/check_model_flow.log
	grep -q "^PASS  setup at slow_1p08V_125C, samples: model 3.248 ns at smp_valid, flow 3.271 ns" \
	  $(BUILD)/handoff_bad/check_model_flow.log
	! $(HANDOFF_TIMER) --script flow/check_model.tcl --out $(BUILD)/handoff_bad model \
	  --model $(HANDOFF_CASES)/model_bad.lib --corner slow_1p08V_125C --check setup \
	  --flow-report $(HANDOFF_CASES)/flow_timing_short.log > $(BUILD)/handoff_bad/check_model_short.log
	grep -q "^FAIL  model_bad.lib: no mean clock arrival of clk, cfg_clk in" $(BUILD)/handoff_bad/check_model_short.log
	! python3 scripts/check_lef.py --lef $(HANDOFF_CASES)/pins_bad.lef --def $(HANDOFF_CASES)/pins.def \
	  > $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  pins: 1 of 6 DEF ports missing from the abstract (rst_n)" $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  pins: 1 abstract pins not in the DEF (scan_en)" $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  pins: 1 of 5 on another edge than in the DEF (smp_valid east, DEF south)" \
	  $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  pins: 2 of 5 on other layers than in the DEF .*chp_valid Metal3, DEF Metal2" \
	  $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  pins: 1 of 5 with a DEF shape outside the abstract's (clk " $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  supplies: VDD (POWER) has 2 shapes on Metal5" $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  obstruction: Metal4 covers 0.00% of the outline" $(BUILD)/handoff_bad/check_lef.log
	grep -q "^FAIL  layers: TopMetal2 used by OBS" $(BUILD)/handoff_bad/check_lef.log
	python3 scripts/check_lef.py --lef $(HANDOFF_CASES)/pins_good.lef --def $(HANDOFF_CASES)/pins.def \
	  > $(BUILD)/handoff_bad/check_lef_good.log
	@echo "the hand-off checks fail on the bad views of $(HANDOFF_CASES) and pass the good ones, as they should"

# the sign-off: the layout from this checkout, the sign-off command on it, the project's own checks of the targets
# that the command does not measure, and the hand-off views of the same layout; every part runs
# The ECO parts join them only while eco/ holds a patch. They build the ECO on this layout and judge it by its own
# configuration, signoff/tcr_eco.toml, which each ECO brings with its patch.
SIGNOFF_RUN ?= release
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := signoff-run check-correlation check-floorplan check-route check-reports equivalence-routed scan-sim-routed \
  reset-sim-netlist test-latency timing-filled handoff check-handoff
SIGNOFF_ECO_PARTS := eco signoff-run-eco equivalence-eco eco-chains eco-scan-sim eco-handoff eco-check-handoff

define run_parts
	@passed=0; failed=0; \
	for part in $(1); do \
	  echo "== $$part"; \
	  if $(MAKE) --no-print-directory $$part; then \
	    passed=$$((passed + 1)); echo "pass  $$part"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$part"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff: $(RESULTS)/6_final.gds
	$(call run_parts,$(SIGNOFF_PARTS) $(if $(ECO_PATCHES),$(SIGNOFF_ECO_PARTS)))

signoff-eco: $(RESULTS)/6_final.gds
	@test -n "$(ECO_PATCHES)" || (echo "FAIL  eco/ holds no patch, so there is no ECO to sign off"; exit 1)
	$(call run_parts,$(SIGNOFF_ECO_PARTS))

signoff-run-eco:
	signoff run signoff/tcr_eco.toml --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN)-eco -j $(THREADS) $(SIGNOFF_ARGS)

signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/tcr.toml --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN) -j $(THREADS) $(SIGNOFF_ARGS)

# feed points of the static ir-drop analysis, both ends of every TopMetal1 strap, from the routed grid
ir-sources: $(RESULTS)/6_final.def
	python3 scripts/ir_sources.py --def $< --out signoff/tcr.sources.toml

# window region and lanes, read-path slack and the srams' clock advance, from the final report
check-reports: $(BUILD)/timing_slow.log
	python3 scripts/check_reports.py --report $<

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
# large for its cells, no window region, no chains and a latch on no chain, and leave open only a miss that the
# pending list names
test-check-floorplan:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v \
	  --config flow/config.mk --pin-order flow/south_pins.txt --pending tests/cases/slack/pending_empty \
	  > $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  macros: u_buffer.u_sram0.u_macro in R0 over u_buffer.u_sram1.u_macro in MX, found N and N" \
	  $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  keep-outs: 1 cells inside an SRAM" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pins: 1 ports on the east or west edge" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pins: the south edge holds exactly the 165 ports of the order file" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  outline: starting utilization 0.0349" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  window: region u_window defined" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  scan: chain 0 runs from scan_in\[0\] through 0 flops" $(BUILD)/check_floorplan_bad.log
	grep -q "FAIL  scan: 1 of 1 flip-flops and latches on no chain (1 latches)" $(BUILD)/check_floorplan_bad.log
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v \
	  --config flow/config.mk --pin-order flow/south_pins.txt --pending tests/cases/floorplan/pending_listed \
	  > $(BUILD)/check_floorplan_open.log
	grep -q "OPEN  outline: starting utilization 0.0349" $(BUILD)/check_floorplan_open.log
	grep -q "OPEN  scan: 1 of 1 flip-flops and latches on no chain" $(BUILD)/check_floorplan_open.log
	grep -q "FAIL  keep-outs: 1 cells inside an SRAM" $(BUILD)/check_floorplan_open.log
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
	signoff run signoff/tcr.toml --early $< --out $(SIGNOFF_OUT)/early -j $(THREADS)

include flow/eco.mk
include tests/tests.mk
include tests/reset_sim.mk
include tests/scan_sim.mk
include tools/equivalence.mk
include eco/eco.mk
include flow/correlation.mk
include flow/breakdown.mk
