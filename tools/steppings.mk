# Steppings C2, D1 and E1: synthesis of the patched RTL and equivalence of each final netlist with it

STEPPING_SOURCE = $(BUILD)/revision_c2/source
STEPPING_SYNTH_SDC_c2 = constraints/func.sdc
STEPPING_SYNTH_SDC_d1 = constraints/func.sdc,constraints/revision_b.sdc
STEPPING_SYNTH_SDC_e1 = constraints/func.sdc,constraints/revision_b.sdc
STEPPING_SYNTH_OPTIONS_d1 = core_period=$(REVISION_D_PERIOD)
STEPPING_REGISTERS = request_synced=u_register_file.request_synced flush_delay=u_register_file.flush_delay \
	acknowledge_synced=u_ahb_slave.acknowledge_synced core_in_reset_delay=u_ahb_slave.core_in_reset_delay

# $(1) job folder, $(2) netlist
define stepping_equiv_job
	rm -rf $(1)/in $(1)/job.yaml
	mkdir -p $(1)/in
	python3 tools/equiv_job.py --golden $(BUILD)/revision_$(3)/synth/$(DESIGN).v --netlist $(2) --folder $(1) --top $(DESIGN) \
		$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(realpath $(lib))) --clock clk_core --clock clk_fabric \
		--paired --remove-port scan_out --constant scan_en=0 --threads $(STEPPING_THREADS) --budget 1800
endef

define stepping_equiv
# Synthesis of the patched RTL by the start revision's script, defines and
# constraints
$(BUILD)/revision_$(1)/synth/$(DESIGN).v: $(STEPPING_SOURCE)/applied tools/synth.tcl tools/steppings.mk
	test -f $(STEPPING_SOURCE)/applied || { echo "no patched RTL in $(STEPPING_SOURCE)"; exit 1; }
	rm -rf $$(@D)/stages $$(@D)/rtl
	mkdir -p $$(@D)/rtl
	cp $(STEPPING_SOURCE)/rtl/*.v $$(@D)/rtl/
	ls $$(@D)/rtl/*.v | sort > $$(@D)/files.f
	$(SYNTH) tools/synth.tcl top=$(DESIGN) rtl=$$(@D)/files.f sdc=$(STEPPING_SYNTH_SDC_$(1)) netlist=$$@ \
		stages=$$(@D)/stages reports=$$(@D)/reports threads=$(STEPPING_THREADS) defines=STALL_COUNTERS \
		$(STEPPING_SYNTH_OPTIONS_$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $$(@D)/synth.log

# The final netlist against it, registers paired by name, the new ones by
# the spares that the change's log gives them
.PHONY: revision-$(1)-equiv revision-$(1)-equiv-test
revision-$(1)-equiv: $(BUILD)/revision_$(1)/equiv/pass
$(BUILD)/revision_$(1)/equiv/pass: $(BUILD)/revision_$(1)/synth/$(DESIGN).v $(BUILD)/revision_$(1)/final/$(DESIGN).v \
		tools/equiv_job.py tools/equiv_rename.py
	rm -f $$@
	mkdir -p $$(@D)
	python3 tools/equiv_rename.py $(BUILD)/revision_$(1)/final/$(DESIGN).v --golden $(BUILD)/revision_$(1)/synth/$(DESIGN).v \
		--patch-log $(BUILD)/revision_$(1)/patch/patch.log $(foreach item,$(STEPPING_REGISTERS),--register $(item)) \
		--out $$(@D)/final_named.v
	$(call stepping_equiv_job,$(BUILD)/revision_$(1)/equiv/job,$$(@D)/final_named.v,$(1))
	cd $$$$(realpath $(BUILD)/revision_$(1)/equiv/job) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	grep Verdict $(BUILD)/revision_$(1)/equiv/job/eqcheck.out
	touch $$@

# A swapped gate must not pass. The first NAND of these netlists feeds a
# clock gate's enable, where eqcheck answers not equivalent (1) or, with the
# gate's latch unpaired, no answer (2); both stop the check, exit 0 fails it.
revision-$(1)-equiv-test: $(BUILD)/revision_$(1)/equiv/pass tests/cases/gate_swapped/make_case.py
	python3 tests/cases/gate_swapped/make_case.py $(BUILD)/revision_$(1)/equiv/final_named.v $(BUILD)/revision_$(1)/equiv/gate_swapped.v
	$(call stepping_equiv_job,$(BUILD)/revision_$(1)/equiv/swapped,$(BUILD)/revision_$(1)/equiv/gate_swapped.v,$(1))
	cd $$$$(realpath $(BUILD)/revision_$(1)/equiv/swapped) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo "exit $$$$?" >> eqcheck.out; }
	grep -q '^exit [12]$$$$' $(BUILD)/revision_$(1)/equiv/swapped/eqcheck.out || { tail -5 $(BUILD)/revision_$(1)/equiv/swapped/eqcheck.out; exit 1; }
	grep Verdict $(BUILD)/revision_$(1)/equiv/swapped/eqcheck.out | cut -c1-160
endef
$(foreach stepping,$(STEPPINGS),$(eval $(call stepping_equiv,$(stepping))))
