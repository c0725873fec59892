# Synthesis, layout, simulation and equivalence tools

SYNTH = gatesyn
SYNTH_REF = gatesyn ref
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck

DESIGN ?= care_area_decompressor
BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),4)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC ?= constraints/func.sdc
SYNTH_OPTIONS ?=
EQUIV_REF_OPTIONS ?=
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
# The RTL is copied first, so that the equivalence check reads exactly the
# sources that were synthesized.
SYNTH_RTL = $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages $(BUILD)/synth/rtl
	mkdir -p $(BUILD)/synth/rtl
	cp $(RTL_FILES) $(BUILD)/synth/rtl/
	printf '%s\n' $(SYNTH_RTL) > $(BUILD)/synth/files.f
	$(SYNTH) tools/synth.tcl top=$(DESIGN) rtl=$(BUILD)/synth/files.f sdc=$(SYNTH_SDC) \
		netlist=$@ stages=$(BUILD)/synth/stages reports=$(BUILD)/synth/reports threads=$(FLOW_THREADS) \
		$(SYNTH_OPTIONS) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(BUILD)/synth/synth.log

# Revision C's synthesis, from the same RTL with the stall counters on
REVISION_C_DEFINES = STALL_COUNTERS
REVISION_C_SYNTH = $(BUILD)/revision_c/synth
$(REVISION_C_SYNTH)/inputs.sha: $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk synth-force
	mkdir -p $(@D)
	sha256sum $(filter-out synth-force,$^) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(REVISION_C_SYNTH)/$(DESIGN).v: $(REVISION_C_SYNTH)/inputs.sha
	rm -rf $(REVISION_C_SYNTH)/stages $(REVISION_C_SYNTH)/rtl
	mkdir -p $(REVISION_C_SYNTH)/rtl
	cp $(RTL_FILES) $(REVISION_C_SYNTH)/rtl/
	printf '%s\n' $(addprefix $(REVISION_C_SYNTH)/rtl/,$(notdir $(RTL_FILES))) > $(REVISION_C_SYNTH)/files.f
	$(SYNTH) tools/synth.tcl top=$(DESIGN) rtl=$(REVISION_C_SYNTH)/files.f sdc=constraints/func.sdc \
		netlist=$@ stages=$(REVISION_C_SYNTH)/stages reports=$(REVISION_C_SYNTH)/reports threads=$(FLOW_THREADS) \
		defines=$(REVISION_C_DEFINES) > $(REVISION_C_SYNTH)/synth.log 2>&1 || { tail -20 $(REVISION_C_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(REVISION_C_SYNTH)/synth.log
.PHONY: synth-force
synth-force:

.PHONY: equiv
equiv: $(BUILD)/equiv/pass

# Equivalence of the stitched netlist with the RTL
# eqcheck refuses paths through links and inputs beside its job file, so it
# runs in the real folder with its inputs in in/.
EQUIV_DIR = $(BUILD)/equiv
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out $(EQUIV_REF_OPTIONS) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py --netlist $(BUILD)/scan_stitch/$(DESIGN).v --folder $(EQUIV_DIR) --top $(DESIGN) \
		$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(realpath $(lib))) --clock clk_core --clock clk_fabric \
		--remove-port scan_out --constant scan_en=0 --hints in/stages --threads $(FLOW_THREADS) --budget 1800
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	grep Verdict $(EQUIV_DIR)/eqcheck.out
	touch $@
