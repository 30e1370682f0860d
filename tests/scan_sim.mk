PYTHON ?= python3
SCAN_SIM_OUT := build/scan_sim
SCAN_SIM_THREADS ?= 4
SCAN_STITCH_LOG ?= $(LOGS)/3_3_place_gp.log
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(addprefix --model ,$(SCAN_MODELS)) \
  --simulator tools/simulate_scan.sh --threads $(SCAN_SIM_THREADS) --timeout 900 --clock clk --clock cfg_clk \
  --hold scan_mode=1 --hold scan_en=1 --hold rst_n=1 --hold cfg_rst_n=1

.PHONY: scan-sim test-scan-sim

# the flow's NETLIST is the synthesized netlist, which has no chains, so it must be named here
scan-sim:
	@if [ "$(origin NETLIST)" != "command line" ] && [ "$(origin NETLIST)" != "environment" ]; then \
	  echo "FAIL  give the scan-inserted netlist as NETLIST=FILE"; exit 1; fi
	$(SCAN_SHIFT) --netlist $(NETLIST) --out $(SCAN_SIM_OUT)/netlist \
	  $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG))

# the check must fail on a chain one cycle short, a scan enable tied low, an open chain and a netlist without chains
test-scan-sim:
	mkdir -p $(SCAN_SIM_OUT)
	! $(SCAN_SHIFT) --netlist tests/cases/scan_bad_short.v --stitch-log tests/cases/scan_bad_stitch.txt \
	  --out $(SCAN_SIM_OUT)/bad_short > $(SCAN_SIM_OUT)/bad_short.log 2>&1
	grep -q "^PASS  shift: chain 0 returns the pattern 3 cycles late" $(SCAN_SIM_OUT)/bad_short.log
	grep -q "^FAIL  shift: chain 1, traced with 3 flops, has .* wrong: the pattern comes back 2 cycles late" \
	  $(SCAN_SIM_OUT)/bad_short.log
	grep -q "^FAIL  flow: chain 1 stitched with 4 flops, traced with 3" $(SCAN_SIM_OUT)/bad_short.log
	! $(SCAN_SHIFT) --netlist tests/cases/scan_bad_broken.v --out $(SCAN_SIM_OUT)/bad_broken \
	  > $(SCAN_SIM_OUT)/bad_broken.log 2>&1
	grep -q "^FAIL  shift: chain 0, traced with 3 flops, has .* wrong: .* bits unknown" $(SCAN_SIM_OUT)/bad_broken.log
	grep -q "^FAIL  trace: chain 1 .* flop flop1b (position 2) drives no scan data pin" $(SCAN_SIM_OUT)/bad_broken.log
	grep -q "^FAIL  trace: 1 of 6 scan flops on no chain, such as flop1c" $(SCAN_SIM_OUT)/bad_broken.log
	! $(SCAN_SHIFT) --netlist tests/cases/scan_bad_none.v --out $(SCAN_SIM_OUT)/bad_none \
	  > $(SCAN_SIM_OUT)/bad_none.log 2>&1
	grep -q "^FAIL  trace: 0 of 2 chains whole" $(SCAN_SIM_OUT)/bad_none.log
	@echo "scan_shift.py fails on the short, broken and empty chains of tests/cases/scan_bad_*.v as it should"
