include tools/sim.mk

RESET_SIM_OUT := build/reset_sim
RESET_SIM_NETLIST ?= build/flow/synth/tcr.v

# a design file that replaces one of the RTL, as RTL=FILE
RESET_SIM_SWAP ?=

.PHONY: reset-sim reset-sim-netlist test-reset-sim

reset-sim:
	tests/run_reset_sim.sh --out $(RESET_SIM_OUT)/rtl $(if $(RESET_SIM_SWAP),--swap $(RESET_SIM_SWAP))

# the netlist as synthesized, without scan chains
reset-sim-netlist:
	tests/run_reset_sim.sh --netlist $(RESET_SIM_NETLIST) --out $(RESET_SIM_OUT)/netlist

# the check must fail on an SRAM wrapper whose BIST mode flop has no reset
test-reset-sim:
	mkdir -p $(RESET_SIM_OUT)
	! $(MAKE) --no-print-directory -f tests/reset_sim.mk reset-sim RESET_SIM_OUT=$(RESET_SIM_OUT)/bad \
	  RESET_SIM_SWAP=rtl/tcr_sram.sv=tests/cases/reset_sram_unreset.sv > $(RESET_SIM_OUT)/bad.log 2>&1
	grep "unknown control output u_buffer.u_sram0.u_macro A_BIST_EN = x in first reset" $(RESET_SIM_OUT)/bad.log
	grep -q "^RESET SIM FAIL" $(RESET_SIM_OUT)/bad.log
	@echo "the reset simulation fails on tests/cases/reset_sram_unreset.sv as it should"
