# Four-state simulation in Poppy: no control output unknown after reset

BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_SEED ?= 1

# Behavioural SRAM models of the kit, built with FUNCTIONAL, and the cell models for the clock gate
SIM_KIT_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

XCHECK_BENCH ?= tb/xcheck_tb.sv
XCHECK_DEFINES ?=

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_KIT_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	poppy sim -DFUNCTIONAL $(addprefix -D,$(XCHECK_DEFINES)) -nospecify --top xcheck_tb --seed $(XCHECK_SEED) --threads 1 \
		-f $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/xcheck.log 2>&1 \
		|| { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	tail -1 $(XCHECK_DIR)/xcheck.log
