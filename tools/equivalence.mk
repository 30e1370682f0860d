# equivalence with the RTL, included after flow.mk for SYNTH_EXE, THREADS and RTL_FILES
EQCHECK_EXE ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 900
EQUIVALENCE_JOB ?= netlist
EQCHECK_BUILD := build/eqcheck
EQCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS := --lib $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence equivalence-prepare test-equivalence equivalence-netlists

# reference without scan_out, which the RTL ties low and the layout gives to the chains
$(EQCHECK_BUILD)/ref/tcr.v: design.json $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH_EXE) ref --top tcr $(EQCHECK_LIBS) --remove-port scan_out --findings $(@D)/findings.txt \
	  -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# the stages of a second synthesis guide the proof, and any netlist of the same RTL can use them
$(EQCHECK_BUILD)/synth/tcr.v: tools/synth.tcl constraints/tcr_func.sdc design.json $(RTL_FILES)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	THREADS=$(THREADS) STAGES=$(@D)/stages $(SYNTH_EXE) tools/synth.tcl tcr $@.tmp constraints/tcr_func.sdc \
	  $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.tmp $@

# both come from the RTL alone, so they can be built while the layout runs
equivalence-prepare: $(EQCHECK_BUILD)/ref/tcr.v $(EQCHECK_BUILD)/synth/tcr.v

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# build folder on a copy of the netlist below it. The run leaves the exit code in jobs/JOB.exit.
define EQCHECK_RUN
test -f "$(1)" || (echo "eqcheck: no netlist $(1)"; exit 1)
run=$$(realpath $(EQCHECK_BUILD)) && \
rm -rf $$run/jobs/$(2) $$run/jobs/$(2).* && \
mkdir -p $$run/jobs/$(2) && \
python3 tools/eqcheck/remove_output.py $(1) $$run/jobs/$(2)/tcr.v --top tcr --port scan_out && \
sed -e 's#@CANDIDATE@#jobs/$(2)/tcr.v#' -e 's#@JOB@#jobs/$(2)#' -e 's#@KIT@#$(EQCHECK_KIT)#g' \
  -e 's#@THREADS@#$(EQCHECK_THREADS)#' -e 's#@BUDGET@#$(EQCHECK_BUDGET)#' \
  tools/eqcheck/tcr.yaml > $$run/jobs/$(2).yaml && \
cd $$run && \
start=$$(date +%s) && \
{ $(EQCHECK_EXE) --config jobs/$(2).yaml > jobs/$(2).out 2>&1; echo $$? > jobs/$(2).exit; } && \
{ grep -h "Verdict" jobs/$(2).out || tail -5 jobs/$(2).out; } && \
echo "eqcheck: $(1) exit $$(cat jobs/$(2).exit) after $$(( $$(date +%s) - start )) s, report $$run/jobs/$(2).json"
endef

# only exit code 0 with an equivalent verdict passes
equivalence: $(EQCHECK_BUILD)/ref/tcr.v $(EQCHECK_BUILD)/synth/tcr.v
	$(call EQCHECK_RUN,$(NETLIST),$(EQUIVALENCE_JOB))
	test "$$(cat $(EQCHECK_BUILD)/jobs/$(EQUIVALENCE_JOB).exit)" -eq 0
	grep -q '"verdict":"EQUIVALENT"' $(EQCHECK_BUILD)/jobs/$(EQUIVALENCE_JOB).json

# the check must find the difference in a copy of the netlist with one NAND gate turned into a NOR
test-equivalence: $(EQCHECK_BUILD)/ref/tcr.v $(EQCHECK_BUILD)/synth/tcr.v
	mkdir -p $(EQCHECK_BUILD)/cases
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(EQCHECK_BUILD)/synth/tcr.v > $(EQCHECK_BUILD)/cases/nand_to_nor.v
	test $$(diff $(EQCHECK_BUILD)/synth/tcr.v $(EQCHECK_BUILD)/cases/nand_to_nor.v | grep -c '^>') -eq 1
	$(call EQCHECK_RUN,$(EQCHECK_BUILD)/cases/nand_to_nor.v,changed)
	test "$$(cat $(EQCHECK_BUILD)/jobs/changed.exit)" -eq 1
	grep -q '"verdict":"NOT-EQUIVALENT"' $(EQCHECK_BUILD)/jobs/changed.json
	@echo "eqcheck finds the changed gate in $(EQCHECK_BUILD)/cases/nand_to_nor.v as it should"

# The layout's netlist against the synthesized one: the repair's rebuilt cones left the proof against the RTL
# undecided after 900 s, while netlist against netlist is decided in under a minute. With the synthesized netlist
# proved against the RTL, the two proofs make the layout equal to the RTL.
equivalence-netlists:
	test -f "$(GOLDEN)" || (echo "eqcheck: no netlist $(GOLDEN)"; exit 1)
	test -f "$(CANDIDATE)" || (echo "eqcheck: no netlist $(CANDIDATE)"; exit 1)
	run=$$(realpath -m $(EQCHECK_BUILD)) && mkdir -p $$run && rm -rf $$run/jobs/$(EQUIVALENCE_JOB) $$run/jobs/$(EQUIVALENCE_JOB).* && \
	mkdir -p $$run/jobs/$(EQUIVALENCE_JOB) && \
	python3 tools/eqcheck/remove_output.py $(GOLDEN) $$run/jobs/$(EQUIVALENCE_JOB)/golden.v --top tcr --port scan_out && \
	python3 tools/eqcheck/remove_output.py $(CANDIDATE) $$run/jobs/$(EQUIVALENCE_JOB)/candidate.v --top tcr --port scan_out && \
	sed -e 's#@GOLDEN@#jobs/$(EQUIVALENCE_JOB)/golden.v#' -e 's#@CANDIDATE@#jobs/$(EQUIVALENCE_JOB)/candidate.v#' \
	  -e 's#@JOB@#jobs/$(EQUIVALENCE_JOB)#' -e 's#@KIT@#$(EQCHECK_KIT)#g' -e 's#@THREADS@#$(EQCHECK_THREADS)#' \
	  -e 's#@BUDGET@#$(EQCHECK_BUDGET)#' tools/eqcheck/netlists.yaml > $$run/jobs/$(EQUIVALENCE_JOB).yaml && \
	cd $$run && start=$$(date +%s) && \
	{ $(EQCHECK_EXE) --config jobs/$(EQUIVALENCE_JOB).yaml > jobs/$(EQUIVALENCE_JOB).out 2>&1; echo $$? > jobs/$(EQUIVALENCE_JOB).exit; } && \
	{ grep -h "Verdict" jobs/$(EQUIVALENCE_JOB).out || tail -5 jobs/$(EQUIVALENCE_JOB).out; } && \
	echo "eqcheck: $(CANDIDATE) against $(GOLDEN), exit $$(cat jobs/$(EQUIVALENCE_JOB).exit) after $$(( $$(date +%s) - start )) s"
	test "$$(cat $(EQCHECK_BUILD)/jobs/$(EQUIVALENCE_JOB).exit)" -eq 0
	grep -q '"verdict":"EQUIVALENT"' $(EQCHECK_BUILD)/jobs/$(EQUIVALENCE_JOB).json

# the netlist check must find one NAND gate turned into a NOR in a copy of the synthesized netlist
.PHONY: test-equivalence-netlists
test-equivalence-netlists: $(EQCHECK_BUILD)/synth/tcr.v
	mkdir -p $(EQCHECK_BUILD)/cases
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(EQCHECK_BUILD)/synth/tcr.v > $(EQCHECK_BUILD)/cases/nand_to_nor.v
	! $(MAKE) --no-print-directory equivalence-netlists GOLDEN=$(EQCHECK_BUILD)/synth/tcr.v \
	  CANDIDATE=$(EQCHECK_BUILD)/cases/nand_to_nor.v EQUIVALENCE_JOB=changed_netlist
	test "$$(cat $(EQCHECK_BUILD)/jobs/changed_netlist.exit)" -eq 1
	grep -q '"verdict":"NOT-EQUIVALENT"' $(EQCHECK_BUILD)/jobs/changed_netlist.json
	@echo "the netlist check finds the changed gate in $(EQCHECK_BUILD)/cases/nand_to_nor.v as it should"

# The ECO's layout against the RTL of the patch, in two proofs as for the release: the patched synthesis against the
# patched copy of the RTL, with its own reference and stages, then the ECO's final netlist against that synthesis.
ECO_EQCHECK_BUILD := build/eco/eqcheck
.PHONY: equivalence-eco
equivalence-eco: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory equivalence EQCHECK_BUILD=$(ECO_EQCHECK_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  NETLIST=$(ECO_NETLIST) EQUIVALENCE_JOB=eco_synthesized
	$(MAKE) --no-print-directory equivalence-netlists EQCHECK_BUILD=$(ECO_EQCHECK_BUILD) GOLDEN=$(ECO_NETLIST) \
	  CANDIDATE=$(ECO_RESULTS)/6_final.v EQUIVALENCE_JOB=eco_routed
