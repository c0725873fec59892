# Revision C's patch in rounds against the new synthesis, and its equivalence

# Each round patches revision B's final netlist and proves it against the
# netlist synthesized with the counters, scan held off and the scan outputs
# left out. Registers that eqcheck finds different join the changed list and
# get their cones in the next round. Only exit 0 ends the rounds.
REVISION_C_ROUNDS ?= 6

REVISION_C_PATCH = $(REVISION_C)/patch
.PHONY: revision-c-rounds
revision-c-rounds:
	rm -rf $(REVISION_C_PATCH)/rounds $(REVISION_C_PATCH)/patch.tcl
	mkdir -p $(REVISION_C_PATCH)/rounds
	: > $(REVISION_C_PATCH)/changed.txt
	for round in $$(seq 1 $(REVISION_C_ROUNDS)); do \
		echo "patch round $$round: $$(wc -l < $(REVISION_C_PATCH)/changed.txt) changed registers"; \
		PYTHONHASHSEED=0 python3 scripts/eco_patch.py --base $(REVISION_B)/final/$(DESIGN).v \
			--base-def $(REVISION_B)/final/$(DESIGN).def --new $(REVISION_C_SYNTH)/$(DESIGN).v $(ECO_C_LIBERTY) \
			--changed $(REVISION_C_PATCH)/changed.txt --cache $(REVISION_C_PATCH)/rounds/solver.json \
			--tcl $(REVISION_C_PATCH)/rounds/patch.tcl --netlist $(REVISION_C_PATCH)/rounds/patched.v \
			--report $(REVISION_C_PATCH)/patch.txt $(ECO_C_PATCH_ARGS) > $(REVISION_C_PATCH)/rounds/patch_$$round.log \
			|| { cat $(REVISION_C_PATCH)/rounds/patch_$$round.log; exit 1; }; \
		rm -rf $(REVISION_C_PATCH)/rounds/equiv; \
		python3 tools/equiv_job.py --golden $(REVISION_C_SYNTH)/$(DESIGN).v --netlist $(REVISION_C_PATCH)/rounds/patched.v \
			--folder $(REVISION_C_PATCH)/rounds/equiv --top $(DESIGN) $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(realpath $(lib))) \
			--clock clk_core --clock clk_fabric --paired --remove-port scan_out --constant scan_en=0 \
			--threads $(FLOW_THREADS) --budget 1800 || exit 1; \
		status=0; ( cd $(realpath $(REVISION_C_PATCH))/rounds/equiv && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
		grep Verdict $(REVISION_C_PATCH)/rounds/equiv/eqcheck.out | cut -c1-160; \
		if [ $$status -eq 0 ]; then mv $(REVISION_C_PATCH)/rounds/patch.tcl $(REVISION_C_PATCH)/patch.tcl; \
			cp $(REVISION_C_PATCH)/rounds/patched.v $(REVISION_C_PATCH)/patched.v; exit 0; fi; \
		[ $$status -eq 1 ] || { echo "revision-c-rounds: FAIL, eqcheck gave no answer (exit $$status)"; exit 1; }; \
		python3 tools/equiv_failing.py $(REVISION_C_PATCH)/rounds/equiv/report.json --listed $(REVISION_C_PATCH)/changed.txt \
			> $(REVISION_C_PATCH)/rounds/failing.txt || { cat $(REVISION_C_PATCH)/rounds/failing.txt; exit 1; }; \
		cat $(REVISION_C_PATCH)/rounds/failing.txt >> $(REVISION_C_PATCH)/changed.txt; \
	done; \
	echo "revision-c-rounds: FAIL, the patch is not equivalent after $(REVISION_C_ROUNDS) rounds"; exit 1

# Revision C's final netlist against the synthesis with the counters on:
# registers paired, scan held off as the functional mode holds it, scan
# outputs left out
.PHONY: revision-c-equiv revision-c-equiv-test
revision-c-equiv: $(REVISION_C)/equiv/pass
define equiv_c_job
	rm -rf $(1)/in $(1)/job.yaml
	mkdir -p $(1)/in
	python3 tools/equiv_job.py --golden $(REVISION_C_SYNTH)/$(DESIGN).v --netlist $(2) --folder $(1) --top $(DESIGN) \
		$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(realpath $(lib))) --clock clk_core --clock clk_fabric \
		--paired --remove-port scan_out --constant scan_en=0 --threads $(FLOW_THREADS) --budget 1800
endef

$(REVISION_C)/equiv/pass: $(REVISION_C_SYNTH)/$(DESIGN).v $(REVISION_C_FINAL)/$(DESIGN).v tools/equiv_job.py
	rm -f $@
	$(call equiv_c_job,$(REVISION_C)/equiv,$(REVISION_C_FINAL)/$(DESIGN).v)
	cd $(realpath $(REVISION_C))/equiv && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	grep Verdict $(REVISION_C)/equiv/eqcheck.out
	touch $@

# A swapped gate must not pass: exit 1 (not equivalent) is required.
$(REVISION_C)/tests/equiv_swapped.log: $(REVISION_C_FINAL)/$(DESIGN).v tests/cases/gate_swapped/make_case.py tools/equiv_job.py
	mkdir -p $(REVISION_C)/tests/equiv_swapped
	python3 tests/cases/gate_swapped/make_case.py $(REVISION_C_FINAL)/$(DESIGN).v $(REVISION_C)/tests/gate_swapped.v
	$(call equiv_c_job,$(REVISION_C)/tests/equiv_swapped,$(REVISION_C)/tests/gate_swapped.v)
	cd $(realpath $(REVISION_C))/tests/equiv_swapped && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo "exit $$?" >> eqcheck.out; }
	grep -q '^exit 1$$' $(REVISION_C)/tests/equiv_swapped/eqcheck.out || { tail -5 $(REVISION_C)/tests/equiv_swapped/eqcheck.out; exit 1; }
	grep Verdict $(REVISION_C)/tests/equiv_swapped/eqcheck.out > $@
	cat $@
revision-c-equiv-test: $(REVISION_C)/tests/equiv_swapped.log
