# Register handshake across either reset, through every resolution of its synchronizers

HANDSHAKE = $(BUILD)/handshake_resolutions
HANDSHAKE_BENCH = tests/handshake/handshake_resolution_tb.sv
HANDSHAKE_MODULES = reset_sync sync_cell clock_gate ahb_slave register_file
HANDSHAKE_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HANDSHAKE_PROCESSES ?= 3
HANDSHAKE_SAMPLE_SLICES ?= 60

HANDSHAKE_A_RTL = rtl
HANDSHAKE_C1_RTL = $(BUILD)/revision_c1/source/rtl
HANDSHAKE_B1_RTL = $(BUILD)/revision_b1/source/rtl
HANDSHAKE_C2_RTL = $(BUILD)/revision_c2/source/rtl

# One sweep in slices, one simulator process each: $(1) run, $(2) RTL folder, $(3) defines,
# $(4) core period in ps, $(5) plusargs, $(6) options of the summary, $(7) slices in all (the
# first HANDSHAKE_PROCESSES of them run). The first faulty case is run again with a trace.
define handshake_sweep
	rm -rf $(HANDSHAKE)/$(1)
	mkdir -p $(HANDSHAKE)/$(1)
	printf '%s\n' $(foreach module,$(HANDSHAKE_MODULES),$(2)/$(module).v) $(HANDSHAKE_CELL_MODELS) $(HANDSHAKE_BENCH) \
		> $(HANDSHAKE)/$(1)/files.f
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(3)) -nospecify --top handshake_resolution_tb --seed 1 --threads 1 \
		-f $(HANDSHAKE)/$(1)/files.f +core_period=$(4) +slices=$(strip $(7)) $(5) > $(HANDSHAKE)/$(1)/options.f
	for slice in $$(seq 0 $$(($(HANDSHAKE_PROCESSES) - 1))); do \
		( $(SIM) sim -f $(HANDSHAKE)/$(1)/options.f +slice=$$slice > $(HANDSHAKE)/$(1)/slice_$$slice.log 2>&1; \
		  echo "exit $$?" >> $(HANDSHAKE)/$(1)/slice_$$slice.log ) & \
	done; \
	wait
	status=0; python3 scripts/handshake_summary.py $(HANDSHAKE)/$(1)/slice_*.log --out $(HANDSHAKE)/$(1)/summary.txt \
		$(6) > /dev/null || status=$$?; \
	faulty=$$(grep -m1 -o 'FAULTY case=[0-9]*' $(HANDSHAKE)/$(1)/summary.txt | cut -d= -f2); \
	if [ -n "$$faulty" ]; then \
		$(SIM) sim -f $(HANDSHAKE)/$(1)/options.f +case=$$faulty +trace > $(HANDSHAKE)/$(1)/trace.log 2>&1; \
	fi; \
	sed -n '1,2p;/^PROBLEM/p;/^SUMMARY/p' $(HANDSHAKE)/$(1)/summary.txt; \
	exit $$status
endef

.PHONY: handshake-resolutions handshake-resolutions-b1 handshake-resolutions-c2 handshake-resolutions-d1 \
	handshake-resolutions-test handshake-resolutions-margin

# The steppings: B1 on revision A's RTL, C2 and E1 on C1's at 7.0 ns, D1 on C1's at 6.25 ns.
# Each sweep runs HANDSHAKE_PROCESSES simulators, so the targets are made one at a time.
handshake-resolutions:
	$(MAKE) --no-print-directory -j1 handshake-resolutions-b1 handshake-resolutions-c2 handshake-resolutions-d1

handshake-resolutions-b1: $(BUILD)/revision_b1/source/applied
	$(call handshake_sweep,b1,$(HANDSHAKE_B1_RTL),MASKED_HANDSHAKE,7000,,--expect pass,$(HANDSHAKE_PROCESSES))

handshake-resolutions-c2: $(BUILD)/revision_c2/source/applied
	$(call handshake_sweep,c2,$(HANDSHAKE_C2_RTL),STALL_COUNTERS MASKED_HANDSHAKE,7000,,--expect pass,$(HANDSHAKE_PROCESSES))

handshake-resolutions-d1: $(BUILD)/revision_c2/source/applied
	$(call handshake_sweep,d1,$(HANDSHAKE_C2_RTL),STALL_COUNTERS MASKED_HANDSHAKE,6250,,--expect pass,$(HANDSHAKE_PROCESSES))

# Seen to fail: the released RTL of A and C1 on a sample of the sweep (the half-done access of a
# fabric reset in the access cycle, and OKAY with stale data after a core reset with the
# acknowledge synchronizer cleared late), and B1 with the delay flops cut out of both masks
handshake-resolutions-test: $(BUILD)/revision_c1/source/applied $(BUILD)/revision_b1/source/applied
	$(call handshake_sweep,released_a,$(HANDSHAKE_A_RTL),,7000,,--expect fail --sampled \
		--require-kind "half-done access" --require-kind "okay without access",$(HANDSHAKE_SAMPLE_SLICES))
	$(call handshake_sweep,released_c1,$(HANDSHAKE_C1_RTL),STALL_COUNTERS,7000,,--expect fail --sampled \
		--require-kind "half-done access" --require-kind "okay without access",$(HANDSHAKE_SAMPLE_SLICES))
	python3 tests/cases/handshake_mask_cut/make_case.py $(HANDSHAKE_B1_RTL) $(HANDSHAKE)/mask_cut_rtl
	$(call handshake_sweep,mask_cut,$(HANDSHAKE)/mask_cut_rtl,MASKED_HANDSHAKE,7000,,--expect fail --sampled \
		--require-kind "mask misses the toggle" --require-kind "held core_in_reset misses the acknowledge", \
		$(HANDSHAKE_SAMPLE_SLICES))

# Path delays past a period, to find where each stepping's handshake breaks. Figures only.
handshake-resolutions-margin: $(BUILD)/revision_b1/source/applied $(BUILD)/revision_c2/source/applied
	$(call handshake_sweep,margin_b1,$(HANDSHAKE_B1_RTL),MASKED_HANDSHAKE,7000,+margin,--expect report,$(HANDSHAKE_PROCESSES))
	$(call handshake_sweep,margin_d1,$(HANDSHAKE_C2_RTL),STALL_COUNTERS MASKED_HANDSHAKE,6250,+margin,--expect report,$(HANDSHAKE_PROCESSES))
