ECO_BUILD := build/eco
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tcr.v
ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

.PHONY: eco-synth

# synthesis of the patched copy, with the release's script and constraints
$(eval $(call content_stamp,eco_synth,tools/synth.tcl constraints/tcr_func.sdc $(ECO_DESIGN) $(ECO_RTL_FILES)))
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	mkdir -p $(ECO_SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl tcr $@.tmp constraints/tcr_func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

eco-synth: $(ECO_NETLIST)
