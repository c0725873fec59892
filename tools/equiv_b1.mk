# Equivalence of stepping B1's final netlist with its patched RTL

# The reference is built from the RTL copy that eco/b1_source.mk patches,
# with the scan outputs removed, and the final netlist is compared with scan
# held off, as for the flow's own check. eqcheck runs in the real folder with
# its inputs in in/.
.PHONY: revision-b1-equiv revision-b1-equiv-test
REVISION_B1_EQUIV = $(REVISION_B1)/equiv
revision-b1-equiv: $(REVISION_B1_EQUIV)/pass

define equiv_b1_job
	rm -rf $(1)/in $(1)/job.yaml $(1)/pass
	mkdir -p $(1)/in
	$(SYNTH_REF) --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(REVISION_B1_SOURCE)/rtl/*.v > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/equiv_job.py --netlist $(2) --folder $(1) --top $(DESIGN) \
		$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(realpath $(lib))) --clock clk_core --clock clk_fabric \
		--remove-port scan_out --constant scan_en=0 --threads $(REVISION_B1_THREADS) --budget 1800
endef

# The patched RTL comes from revision-b1-source, which is not run from here.
$(REVISION_B1_EQUIV)/pass: $(REVISION_B1_FINAL)/$(DESIGN).v tools/equiv_job.py
	test -f $(REVISION_B1_SOURCE)/applied || { echo "no patched RTL in $(REVISION_B1_SOURCE): run revision-b1-source"; exit 1; }
	$(call equiv_b1_job,$(REVISION_B1_EQUIV),$(REVISION_B1_FINAL)/$(DESIGN).v)
	cd $$(realpath $(REVISION_B1_EQUIV)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	grep Verdict $(REVISION_B1_EQUIV)/eqcheck.out
	touch $@

# A swapped gate must not pass: exit 1 (not equivalent) is required.
$(REVISION_B1_TESTS)/equiv_swapped.log: $(REVISION_B1_FINAL)/$(DESIGN).v tests/cases/gate_swapped/make_case.py tools/equiv_job.py
	test -f $(REVISION_B1_SOURCE)/applied || { echo "no patched RTL in $(REVISION_B1_SOURCE): run revision-b1-source"; exit 1; }
	mkdir -p $(REVISION_B1_TESTS)/equiv_swapped
	python3 tests/cases/gate_swapped/make_case.py $(REVISION_B1_FINAL)/$(DESIGN).v $(REVISION_B1_TESTS)/gate_swapped.v
	$(call equiv_b1_job,$(REVISION_B1_TESTS)/equiv_swapped,$(REVISION_B1_TESTS)/gate_swapped.v)
	cd $$(realpath $(REVISION_B1_TESTS)/equiv_swapped) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo "exit $$?" >> eqcheck.out; }
	grep -q '^exit 1$$' $(REVISION_B1_TESTS)/equiv_swapped/eqcheck.out || { tail -5 $(REVISION_B1_TESTS)/equiv_swapped/eqcheck.out; exit 1; }
	grep Verdict $(REVISION_B1_TESTS)/equiv_swapped/eqcheck.out > $@
	cat $@
revision-b1-equiv-test: $(REVISION_B1_TESTS)/equiv_swapped.log

# Synthesis of stepping B1's patched RTL by revision A's script and
# constraints, the netlist that sign-off's equivalence check takes after the
# functional change
REVISION_B1_SYNTH = $(REVISION_B1)/synth
$(REVISION_B1_SYNTH)/inputs.sha: $(REVISION_B1_SOURCE)/applied constraints/func.sdc tools/synth.tcl tools/equiv_b1.mk synth-force
	mkdir -p $(@D)
	sha256sum $(REVISION_B1_SOURCE)/rtl/*.v constraints/func.sdc tools/synth.tcl tools/equiv_b1.mk > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(REVISION_B1_SYNTH)/$(DESIGN).v: $(REVISION_B1_SYNTH)/inputs.sha
	rm -rf $(@D)/stages $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(REVISION_B1_SOURCE)/rtl/*.v $(@D)/rtl/
	ls $(@D)/rtl/*.v | sort > $(@D)/files.f
	$(SYNTH) tools/synth.tcl top=$(DESIGN) rtl=$(@D)/files.f sdc=constraints/func.sdc netlist=$@ \
		stages=$(@D)/stages reports=$(@D)/reports threads=$(FLOW_THREADS) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(@D)/synth.log
