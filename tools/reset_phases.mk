# The steppings' reset_phases run in Poppy, with the testbench's probes of both handshake ends
# (HANDSHAKE_PROBES), which the sign-off command's bench may not have. Stepping E1 has C2's RTL,
# testbench and clocks, so C2's run stands for it.

RESET_PHASES_SEED ?= 1
RESET_PHASES_FAULT = and did not carry it out

# reset_phases_files: output folder, RTL folder, testbench
reset_phases_files = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(2)/*.v $(SIM_KIT_MODELS) $(3) > $(1)/files.f

# reset_phases_sim: output folder, core period in ns, defines
reset_phases_sim = poppy sim -DFUNCTIONAL -DHANDSHAKE_PROBES $(addprefix -D,$(3)) -nospecify \
	--top care_area_decompressor_tb --seed $(RESET_PHASES_SEED) --threads 1 -f $(1)/files.f \
	+test=reset_phases +period_ns=$(2) > $(1)/run.log 2>&1

RESET_PHASES_B1 = $(REVISION_B1_SOURCE)/probes
RESET_PHASES_C2 = $(REVISION_C2_SOURCE)/probes
RESET_PHASES_D1 = $(REVISION_D1_BENCH)/probes

.PHONY: reset-phases-probes reset-phases-probes-starts
reset-phases-probes: $(REVISION_B1_SOURCE)/applied $(REVISION_C2_SOURCE)/applied $(REVISION_D1_BENCH)/applied
	$(call reset_phases_files,$(RESET_PHASES_B1),$(REVISION_B1_SOURCE)/rtl,$(REVISION_B1_SOURCE)/tb/$(DESIGN)_tb.sv)
	$(call reset_phases_sim,$(RESET_PHASES_B1),7.0,) || { grep -h MISMATCH $(RESET_PHASES_B1)/run.log; exit 1; }
	$(call reset_phases_files,$(RESET_PHASES_C2),$(REVISION_C2_SOURCE)/rtl,$(REVISION_C2_SOURCE)/tb/$(DESIGN)_tb.sv)
	$(call reset_phases_sim,$(RESET_PHASES_C2),7.0,STALL_COUNTERS) || { grep -h MISMATCH $(RESET_PHASES_C2)/run.log; exit 1; }
	$(call reset_phases_files,$(RESET_PHASES_D1),$(REVISION_C2_SOURCE)/rtl,$(REVISION_D1_BENCH)/tb/$(DESIGN)_tb.sv)
	$(call reset_phases_sim,$(RESET_PHASES_D1),6.25,STALL_COUNTERS) || { grep -h MISMATCH $(RESET_PHASES_D1)/run.log; exit 1; }
	grep -h 'FIGURE reset_phases_trials\|FIGURE reset_phases_copies_carried_out\|^BENCH PASS' \
		$(RESET_PHASES_B1)/run.log $(RESET_PHASES_C2)/run.log $(RESET_PHASES_D1)/run.log

# The same runs on the starts' RTL must fail, with a request that the core copied and did not
# carry out
reset-phases-probes-starts: $(REVISION_B1_SOURCE)/applied $(REVISION_C2_SOURCE)/applied $(REVISION_D1_BENCH)/applied
	$(call reset_phases_files,$(RESET_PHASES_B1)_start,rtl,$(REVISION_B1_SOURCE)/tb/$(DESIGN)_tb.sv)
	! $(call reset_phases_sim,$(RESET_PHASES_B1)_start,7.0,)
	$(call reset_phases_files,$(RESET_PHASES_C2)_start,$(REVISION_C1_SOURCE)/rtl,$(REVISION_C2_SOURCE)/tb/$(DESIGN)_tb.sv)
	! $(call reset_phases_sim,$(RESET_PHASES_C2)_start,7.0,STALL_COUNTERS)
	$(call reset_phases_files,$(RESET_PHASES_D1)_start,$(REVISION_D_SOURCE)/rtl,$(REVISION_D1_BENCH)/tb/$(DESIGN)_tb.sv)
	! $(call reset_phases_sim,$(RESET_PHASES_D1)_start,6.25,STALL_COUNTERS)
	grep -h 'MISMATCH .*$(RESET_PHASES_FAULT)' $(RESET_PHASES_B1)_start/run.log $(RESET_PHASES_C2)_start/run.log \
		$(RESET_PHASES_D1)_start/run.log
