flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = tcr
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8
export CELL_AREA_ESTIMATE ?=

# design inputs
export SDC_FILE = $(project_dir)/constraints/tcr_func.sdc
export SHIFT_SDC_FILE = $(project_dir)/constraints/tcr_shift.sdc
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(sram_dir)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(sram_dir)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(sram_dir)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_dir)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(sram_dir)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(flow_dir)/outline.tcl
export TARGET_UTILIZATION = 0.62
export ASPECT_RATIO = 1.4
# outline fixed at RTL freeze: core 2508.48 x 1791.72 um, from 1.5894 mm2 of cells and 1.2008 mm2 of SRAM at 62%
export FROZEN_SITES = 5226
export FROZEN_ROWS = 474
# the sram stacks stand at the east and west edges, which carry no pins, so the side margins are two sites wide
# and leave no detour for routes around the stacks
export CORE_MARGIN_X = 0.96
export CORE_MARGIN_Y = 11.34
export MAKE_TRACKS = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL = $(flow_dir)/fastroute.tcl
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export SOUTH_PIN_ORDER = $(flow_dir)/south_pins.txt
export PIN_LAYER = Metal2
export SOUTH_PIN_PITCH = 2.4
# unit regions at 0.65 and the window at 0.6 leave the centre column, which holds the descriptor latches, about the
# same density as the regions
export REGION_DENSITY = 0.65
export WINDOW_DENSITY = 0.6
export NORTH_PIN_KEEP_OUT = 9.6
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl

# macros and unit regions
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export SRAM_CHANNEL = 98.28
export MACRO_PLACE_HALO = 4.8 3.78
export POST_MACRO_PLACE_TCL = $(flow_dir)/macro_place_post.tcl
export CHANNEL_MOUTH_DEPTH = 100.0
export PLACE_REGIONS = u_window u_lane0 u_lane1 u_timing
export TAPCELL_TCL = $(flow_dir)/rows.tcl
export POST_TAPCELL_TCL = $(flow_dir)/capture_registers.tcl

# power grid
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/pdn_check.tcl

# placement
# the cells fill about two thirds of the free area, so they are spread evenly rather than packed beside empty rows
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(flow_dir)/global_place.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/global_place_post.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk cfg_clk
export SCAN_BAND = 30.24
export SYNC_FIRST_STAGE = *.sync_meta* *.release_meta*
# the scan enable and the reset releases fan out to every flop, and get buffer trees built from the placement
export FANOUT_TREE_PORTS = scan_en
export FANOUT_TREE_FLOPS = u_rst_sync.release_out* u_regs.u_cfg_reset_sync.release_out*
export FANOUT_TREE_LIMIT = 8
export REPAIR_SETTINGS = $(project_dir)/tools/repair_settings.tcl
export PRE_RESIZE_TCL = $(REPAIR_SETTINGS)
export POST_RESIZE_TCL = $(flow_dir)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/region_members.tcl
export HELD_REGIONS = u_window
export POST_DETAIL_PLACE_TCL = $(flow_dir)/detail_place_post.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(project_dir)/constraints/tcr_func.sdc
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl
# Margins of the repairs before routing. Margins from the spread of the placement estimate against the sign-off
# (run correlation-2) and the fill's cost, 0.34 ns of setup, 0.06 ns of hold and 22% of slew and capacitance, left
# the worst paths 0.35 to 0.6 ns below zero with the fill in runs recovery-1 to recovery-4, since the routed repair
# could not close what they left on long nets, and a routed repair at release 1.1's aim then met over 1,000 pins
# over its limits and did not converge (run recovery-5). So the repairs keep release 1.1's margins: 0.5 ns of setup
# after the tree, for the sign-off's slower long nets (runs, Extraction correlation and fill margin), 0.1 ns of
# hold, which the SRAMs' inputs need, 30% of slew and 40% of capacitance, and long nets buffered every 400 um, with
# which the fill cost 0.25 ns (run release-3) against up to 0.58 ns without (run recovery-1).
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 40
export MAX_WIRE_LENGTH = 400
export SRAM_CLOCK_ADVANCE = 0.3

# routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# repair on the routed layout, then the last router violations by ECO
# The router's extraction reads the sign-off's rules at their nominal values. With its capacitance scaled to the
# sign-off's slow corner and 0.36 ns of margin, the repair left the worst paths 0.42 to 0.57 ns below its own
# reading at sign-off and 0.79 to 0.83 ns below it with the fill (runs recovery-1, recovery-3 and recovery-4), so
# it keeps release 1.1's aim, which gave +0.507 ns at sign-off and +0.257 ns with the fill (run release-3): 0.6 ns
# past zero, 1.5% of the period and 15% more wire capacitance near the target, 30% of slew and 40% of capacitance
# in hand, drivers held to 260 fF, and 0.1 ns of hold (runs, Extraction correlation and fill margin).
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/detail_route_post.tcl
export ROUTED_REPAIR = $(project_dir)/tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 0.6
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_SLEW_MARGIN = 30
export ROUTED_CAP_MARGIN = 40

# filler without decap cells, which break Metal1 spacing beside some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route_pre.tcl

# final report
export POST_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
