ECO_BUILD := build/eco
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tcr.v
ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

.PHONY: eco eco-prepare eco-synth eco-patch eco-route eco-final eco-gds eco-timing eco-chains test-eco-chains \
  eco-handoff eco-check-handoff eco-scan-sim eco-frozen eco-validate eco-signoff-frozen

eco-synth: $(ECO_NETLIST)

# synthesis of the patched copy, with the release's script and constraints
$(eval $(call content_stamp,eco_synth,tools/synth.tcl constraints/tcr_func.sdc $(ECO_DESIGN) $(ECO_RTL_FILES)))
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	mkdir -p $(ECO_SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl tcr $@.tmp constraints/tcr_func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

# The ECO starts from the release's routed database, which the release's rules rebuild from its own sources when it
# is missing. Each sub-step writes a database of its own under the flow variant eco, beside the release's layout.
ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/tcr/$(ECO_VARIANT)
ECO_LOGS := $(BUILD)/orfs/logs/ihp-sg13g2/tcr/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/tcr/$(ECO_VARIANT)
ECO_START := $(RESULTS)/5_route.odb
ECO_THREADS ?= 4
ECO_PNR = $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_ENV = SRAM_MASTER=$(SRAM_MASTER) REPORTS_DIR=$(ECO_REPORTS) FASTROUTE_TCL=flow/fastroute.tcl \
  REPAIR_SETTINGS=tools/repair_settings.tcl MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_SDC=$(RESULTS)/5_route.sdc
ECO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# netlist of the released routed database
$(ECO_RESULTS)/eco_0_routed.v: $(ECO_START)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START=$< ECO_VERILOG=$@ $(ECO_PNR) flow/eco_verilog.tcl > $(ECO_LOGS)/eco_0_routed.log 2>&1 \
	  || (tail -5 $(ECO_LOGS)/eco_0_routed.log; exit 1)

# the start of the sign-off's frozen check, as DEF, which the sign-off reads
$(ECO_RESULTS)/eco_0_routed.def: $(ECO_START)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init flow/def.tcl > $(ECO_LOGS)/eco_0_def.log 2>&1 \
	  || (tail -5 $(ECO_LOGS)/eco_0_def.log; exit 1)

# registers and outputs whose function differs, and the cells that the patched synthesis gives them
# Scan enable is held low, so each scan flop compares on its data pin. The scan outputs are the chains' ends in the
# layout and tied low in the RTL. A register that loses a reset of 1 takes the polarity of the patched synthesis, and
# its readers' cones come with it: kept as the complement, it held the sign-off's equivalence to the RTL and to the
# synthesis at 277 differing registers, since those pair registers by name with their polarity.
$(eval $(call content_stamp,eco_patch,scripts/eco_cones.py flow/eco.mk))
ECO_PATCH := $(ECO_BUILD)/patch.tcl
ECO_SUMMARY := $(ECO_BUILD)/patch.json
$(ECO_PATCH): $(ECO_RESULTS)/eco_0_routed.v $(ECO_NETLIST) $(NETLIST) $(STAMPS)/eco_patch.sha
	python3 scripts/eco_cones.py $(addprefix --liberty ,$(ECO_LIBS)) --routed $< --patched $(ECO_NETLIST) \
	  --released $(NETLIST) --hold scan_en=0 --ignore-port 'scan_out*' --patch $@.tmp --summary $(ECO_SUMMARY) \
	  | tee $(ECO_LOGS)/eco_patch.log
	mv $@.tmp $@
eco-patch: $(ECO_PATCH)

# cells copied in, pins rewired, dead gates swept, registers renamed
# The edited netlist is simulated again on patterns of another seed, since a net reused for its value on the first
# patterns may still differ from the patched one on a rare input.
$(eval $(call content_stamp,eco_netlist,flow/eco_netlist.tcl))
$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_START) $(ECO_PATCH) $(STAMPS)/eco_netlist.sha
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_NETS=$(ECO_RESULTS)/eco_1_nets.txt ECO_OUT=$@.tmp \
	  ECO_VERILOG=$(ECO_RESULTS)/eco_1_netlist.v \
	  $(ECO_PNR) flow/eco_netlist.tcl > $(ECO_LOGS)/eco_1_netlist.log 2>&1 || (tail -5 $(ECO_LOGS)/eco_1_netlist.log; exit 1)
	@tail -1 $(ECO_LOGS)/eco_1_netlist.log
	python3 scripts/eco_cones.py $(addprefix --liberty ,$(ECO_LIBS)) --routed $(ECO_RESULTS)/eco_1_netlist.v \
	  --patched $(ECO_NETLIST) --released $(NETLIST) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --check --seed 2 \
	  | tee $(ECO_LOGS)/eco_1_check.log
	grep -q "^eco cones: 0 endpoints" $(ECO_LOGS)/eco_1_check.log
	mv $@.tmp $@

# new cells placed beside their neighbours with every other cell locked, filler out and back
ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
$(eval $(call content_stamp,eco_place,flow/eco_place.tcl))
$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_netlist.odb $(STAMPS)/eco_place.sha
	ECO_IN=$< ECO_OUT=$@ FILL_CELLS="$(ECO_FILL_CELLS)" $(ECO_PNR) flow/eco_place.tcl > $(ECO_LOGS)/eco_2_place.log 2>&1 \
	  || (tail -5 $(ECO_LOGS)/eco_2_place.log; exit 1)
	@grep -h "DPL-9537\|max displacement" $(ECO_LOGS)/eco_2_place.log || true

# incremental global route of the touched nets, detailed route and the flow's antenna rounds
$(eval $(call content_stamp,eco_route,flow/eco_route.tcl flow/fastroute.tcl tools/repair_settings.tcl))
$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_place.odb $(STAMPS)/eco_route.sha
	$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_NETS=$(ECO_RESULTS)/eco_1_nets.txt ANTENNA_ROUNDS=5 \
	  $(ECO_PNR) flow/eco_route.tcl > $(ECO_LOGS)/eco_3_route.log 2>&1 || (tail -5 $(ECO_LOGS)/eco_3_route.log; exit 1)
	@grep -h "eco route:\|Number of violations" $(ECO_LOGS)/eco_3_route.log | tail -2

# repair held to the nets that the patch touched: buffers for fanout, capacitance and slew, and setup and hold only
# where a miss is left; the capacitance margin covers the slow corner's 1.12 times the extraction
$(eval $(call content_stamp,eco_repair,flow/eco_repair.tcl flow/route_eco.tcl))
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_3_route.odb $(STAMPS)/eco_repair.sha
	$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_NETS=$(ECO_RESULTS)/eco_1_nets.txt ROUTE_ECO=flow/route_eco.tcl \
	  FILL_CELLS="$(ECO_FILL_CELLS)" ECO_SLEW_MARGIN=30 ECO_CAP_MARGIN=15 ECO_HOLD_MARGIN=0.05 ANTENNA_ROUNDS=5 \
	  $(ECO_PNR) flow/eco_repair.tcl > $(ECO_LOGS)/eco_4_repair.log 2>&1 || (tail -5 $(ECO_LOGS)/eco_4_repair.log; exit 1)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@grep -h "eco repair:" $(ECO_LOGS)/eco_4_repair.log
eco-route: $(ECO_RESULTS)/5_route.odb

# metal fill and the final report by the release's fill script, rules and stages, then the GDS without timestamps
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb $(STAMPS)/final.sha $(FILL_RULES)
	FILL_INPUT=$< FILL_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb FILL_CONFIG=$(CURDIR)/$(FILL_RULES) FILL_EDGE=$(FILL_EDGE) \
	  $(ECO_PNR) flow/fill.tcl > $(ECO_LOGS)/6_1_fill.log 2>&1 || (tail -5 $(ECO_LOGS)/6_1_fill.log; exit 1)
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
eco-final: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) FILL_CONFIG=$(CURDIR)/$(FILL_RULES) do-gds
	klayout -zz -rd source=$@ -rd target=$@.tmp -r scripts/stream_fixed.py
	mv $@.tmp $@
eco-gds: $(ECO_RESULTS)/6_final.gds

# The patched copy comes first, in a call of its own, since its file list is read when make starts.
eco-prepare:
	$(MAKE) --no-print-directory $(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-synth

eco:
	$(MAKE) --no-print-directory $(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-gds $(ECO_RESULTS)/eco_0_routed.def

# final timing on the sign-off's extraction, as the release's timing report, and parasitics with the fill as a
# grounded net for the hand-off, as the release's
ECO_SPEF := $(ECO_RESULTS)/6_final_slow.spef
ECO_SPEF_SLOW := $(ECO_SPEF) $(ECO_RESULTS)/6_filled_slow.spef
$(ECO_SPEF_SLOW): $(ECO_RESULTS)/%_slow.spef: $(ECO_RESULTS)/%.def $(STAMPS)/extract.sha
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$(ECO_RESULTS)/$*_typ.spef \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(EXTRACT_EXE) -no_splash -exit -no_init -threads $(ECO_THREADS) flow/extract.tcl > $(ECO_LOGS)/$*_extract.log 2>&1 \
	  || (tail -5 $(ECO_LOGS)/$*_extract.log; exit 1)
	for corner in fast:0.88 slow:1.12; do \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $${corner#*:} PF/" $(ECO_RESULTS)/$*_typ.spef > $(ECO_RESULTS)/$*_$${corner%:*}.spef; \
	  grep -q "^\*C_UNIT $${corner#*:} PF$$" $(ECO_RESULTS)/$*_$${corner%:*}.spef || exit 1; \
	done
$(ECO_SPEF_SLOW:_slow.spef=_fast.spef): $(ECO_RESULTS)/%_fast.spef: $(ECO_RESULTS)/%_slow.spef
	@test -f $@

$(ECO_RESULTS)/6_filled.def: $(ECO_RESULTS)/6_final.def scripts/fill_ground.py
	python3 scripts/fill_ground.py --def $< --out $@

# both modes at both corners, setup and hold of each, without and with the fill
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/timing_$(mode)_$(corner).log))
ECO_FILL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/timing_filled_$(mode)_$(corner).log))
$(ECO_TIMING): $(ECO_BUILD)/timing_%.log: $(ECO_SPEF) $(STAMPS)/fill_timing.sha
	REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_ODB=$(ECO_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(ECO_RESULTS)/6_final_$(lastword $(subst _, ,$*)).spef \
	  REPORT_SDC=constraints/tcr_$(firstword $(subst _, ,$*)).sdc SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/timing_report.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	mv $@.tmp $@
$(ECO_FILL_TIMING): $(ECO_BUILD)/timing_filled_%.log: $(ECO_RESULTS)/6_filled_slow.spef $(STAMPS)/fill_timing.sha
	REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_ODB=$(ECO_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(ECO_RESULTS)/6_filled_$(lastword $(subst _, ,$*)).spef \
	  REPORT_SDC=constraints/tcr_$(firstword $(subst _, ,$*)).sdc SRAM_MASTER=$(SRAM_MASTER) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/timing_report.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	mv $@.tmp $@

# hand-off views of the ECO's layout and their checks, as the release's
ECO_HANDOFF := $(ECO_BUILD)/handoff
eco-handoff: $(ECO_RESULTS)/6_final.gds $(ECO_SPEF_SLOW) $(ECO_SPEF_SLOW:_slow.spef=_fast.spef)
	$(call handoff_views,$(ECO_RESULTS),$(ECO_HANDOFF))

eco-check-handoff: $(ECO_BUILD)/timing_filled_func_slow.log $(ECO_BUILD)/timing_filled_func_fast.log
	$(call check_handoff_views,$(ECO_RESULTS),$(ECO_HANDOFF),$(ECO_BUILD),$(ECO_BUILD)/handoff_check)

eco-timing: $(ECO_TIMING) $(ECO_FILL_TIMING)
	@for log in $^; do printf "%-44s %s\n" $$log "$$(grep -h '^worst slack' $$log | tr '\n' ' ')"; done

# every released flop keeps its chain and its place in it
ECO_CHAIN_CHECK = python3 scripts/eco_chains.py --model $(CELL_MODELS)/sg13g2_stdcell.v
eco-chains: $(ECO_RESULTS)/6_final.def
	$(ECO_CHAIN_CHECK) --released $(RESULTS)/6_final.v --eco $(ECO_RESULTS)/6_final.v --summary $(ECO_SUMMARY)

# the check must fail on a chain whose flops change places
test-eco-chains:
	mkdir -p $(ECO_BUILD)
	! $(ECO_CHAIN_CHECK) --released tests/cases/eco/chains_released.v --eco tests/cases/eco/chains_reordered.v \
	  > $(ECO_BUILD)/chains_bad.log
	grep -q "^PASS  chain 0: 2 flops, 0 added, 0 removed" $(ECO_BUILD)/chains_bad.log
	grep -q "^FAIL  chain 1: 3 flops, 0 added, 0 removed, order differs from position 1" $(ECO_BUILD)/chains_bad.log
	@echo "eco_chains.py fails on tests/cases/eco/chains_reordered.v as it should"

# the ECO's netlist through a scan shift of every chain, whose lengths eco-chains holds to the release's
eco-scan-sim: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_RESULTS)/6_final.v SCAN_STITCH_LOG= SCAN_SIM_OUT=$(ECO_BUILD)/scan_sim

# the frozen table of the ECO's sign-off: every cell that the patch removes or renames
eco-frozen: $(ECO_RESULTS)/eco_1_netlist.odb
	python3 scripts/eco_frozen.py --summary $(ECO_SUMMARY) --netlist-log $(ECO_LOGS)/eco_1_netlist.log \
	  --start $(ECO_RESULTS)/eco_0_routed.def --keep ports pins pin_order outline placement clock_tree \
	  --out signoff/tcr_eco.frozen.toml

# sign-off configuration of the ECO
eco-validate:
	signoff validate signoff/tcr_eco.toml

eco-signoff-frozen: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_0_routed.def $(ECO_NETLIST)
	signoff run signoff/tcr_eco.toml --only frozen,goals --out $(ECO_BUILD)/signoff-frozen -j $(ECO_THREADS)
