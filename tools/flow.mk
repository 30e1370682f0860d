SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
# the one warning that the hand-off checks' timer sessions may give, on a design linked without LEF
TIMER_ALLOWED := LPN-0068
THREADS ?= 8

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/tcr.v
RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/tcr/base
LOGS := $(BUILD)/orfs/logs/ihp-sg13g2/tcr/base
RTL_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Each stage depends on a stamp of its inputs' content, which is rewritten only when that content changes, so a
# fresh checkout with new file dates reuses the stages of a kept build folder.
# Calls of make can run side by side, as in CI, and each rehashes every stamp on its way. Each hashes into a file of
# its own, to avoid one call moving or deleting another's and so touching the stamp, which restarts the flow there.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@hash=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$hash && \
	  if cmp -s $$$$hash $$@; then rm $$$$hash; else mv $$$$hash $$@; fi
endef

# the file list comes from design.json, whose bench entries do not touch synthesis
$(eval $(call content_stamp,synth,tools/synth.tcl constraints/tcr_func.sdc $(RTL_FILES)))

# synthesis at the slow corner
$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl tcr $@.tmp constraints/tcr_func.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

# the layout flow, one rule per stage so that a change restarts only the stages after it
# The tree builder takes leaves of 8 loads at most, the kit's fanout limit, and a skew bound of 0.15 ns, without
# which it spends skew on timing.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  CELL_AREA_ESTIMATE=$(CELL_AREA_ESTIMATE) \
  CTS_ARGS="-sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets" \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc
FLOOR_SCRIPTS := flow/config.mk flow/outline.tcl flow/geometry.tcl flow/pins.tcl flow/south_pins.txt \
  flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl

$(eval $(call content_stamp,floorplan,$(FLOOR_SCRIPTS)))
$(eval $(call content_stamp,macros,flow/macros.tcl flow/macro_place_post.tcl flow/regions.tcl flow/channels.tcl \
  flow/channel_mouths.tcl))
$(eval $(call content_stamp,rows,flow/rows.tcl flow/capture_registers.tcl))
$(eval $(call content_stamp,grid,flow/pdn.tcl flow/pdn_check.tcl))
$(eval $(call content_stamp,global_place,flow/global_place.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  flow/fanout_trees.tcl))
$(eval $(call content_stamp,place,tools/repair_settings.tcl flow/place_repair.tcl flow/region_members.tcl \
  flow/detail_place_post.tcl flow/place_report.tcl flow/window_report.tcl))
$(eval $(call content_stamp,cts,tools/repair_settings.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clock.tcl constraints/tcr_func.sdc))
$(eval $(call content_stamp,grt,tools/repair_settings.tcl flow/fastroute.tcl flow/global_route_pre.tcl))
$(eval $(call content_stamp,final,flow/fill.tcl flow/final_report.tcl flow/clock_report.tcl flow/window_report.tcl))

$(RESULTS)/1_synth.odb: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/tcr_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan
$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.sha
	$(ORFS) do-2_2_floorplan_macro
$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/rows.sha
	$(ORFS) do-2_3_floorplan_tapcell
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/grid.sha
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
$(eval $(call content_stamp,route,tools/routed_repair.tcl tools/repair_settings.tcl flow/detail_route_post.tcl \
  flow/route_eco.tcl))
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) do-5_2_route
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
# metal fill in the routed database, then the final report
# The fill runs in a script of its own rather than the flow's step 6_1_fill, which fills the core alone.
FILL_RULES := $(BUILD)/fill.json
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(STAMPS)/final.sha $(FILL_RULES)
	FILL_INPUT=$< FILL_OUTPUT=$(RESULTS)/6_1_fill.odb FILL_CONFIG=$(CURDIR)/$(FILL_RULES) FILL_EDGE=$(FILL_EDGE) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/fill.tcl > $(LOGS)/6_1_fill.log 2>&1 \
	  || (tail -5 $(LOGS)/6_1_fill.log; exit 1)
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

# the merged GDS, written again without the time of writing so that two builds of one layout give one file
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) FILL_CONFIG=$(CURDIR)/$(FILL_RULES) do-gds
	klayout -zz -rd source=$@ -rd target=$@.tmp -r scripts/stream_fixed.py
	mv $@.tmp $@

# placed layout as DEF, which the sign-off command reads
$(BUILD)/tcr_placed.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init flow/def.tcl > $(BUILD)/def.log 2>&1

# cell count and area of the synthesized netlist, the srams apart
synth-report: $(NETLIST)
	@awk '/ cells$$/ {cells = $$1; area = $$2} /RM_IHPSG13_/ {srams = $$1; sram_area = $$2} \
	  / sg13g2_s?df/ {flops += $$1} / sg13g2_slgcp/ {gates += $$1} \
	  END {printf "cells %d: %d standard cells of %.4f mm2 (%d flops, %d clock gates) and %d SRAMs of %.4f mm2\n", \
	    cells, cells - srams, (area - sram_area) / 1e6, flops, gates, srams, sram_area / 1e6}' $(SYNTH_DIR)/synth.log
