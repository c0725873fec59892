# Fabric reset stepped through a core-register access on each routed netlist,
# with slow-corner delays. Each start must show a half-done access, and no
# stepping may show any fault.

RESET_TIMING = $(BUILD)/reset_timing
RESET_TIMING_BENCH = tests/reset_timing/reset_timing_tb.sv
RESET_TIMING_JOBS ?= 4
RESET_TIMING_STEP_PS ?= 20

include tools/reset_timing.mk

# Routed databases, as their sign-off configurations name them
RESET_TIMING_STARTS = b c1 d e
RESET_TIMING_STEPPINGS = b1 c2 d1 e1
RESET_TIMING_LAYOUT_b = $(BUILD)/revision_b/final
RESET_TIMING_LAYOUT_c1 = $(BUILD)/revision_c1/final
RESET_TIMING_LAYOUT_d = $(BUILD)/revision_d/eco/final
RESET_TIMING_LAYOUT_e = $(BUILD)/revision_e/eco/final
RESET_TIMING_LAYOUT_b1 = $(BUILD)/revision_b1/final
RESET_TIMING_LAYOUT_c2 = $(BUILD)/revision_c2/final
RESET_TIMING_LAYOUT_d1 = $(BUILD)/revision_d1/final
RESET_TIMING_LAYOUT_e1 = $(BUILD)/revision_e1/final
reset_timing_period = $(if $(filter d d1,$(1)),6250,7000)
reset_timing_expect = $(if $(filter $(RESET_TIMING_STARTS),$(1)),fault,clean)

.PHONY: reset-timing-starts reset-timing-steppings reset-timing-tests reset-timing-force \
	$(addprefix reset-timing-,$(RESET_TIMING_STARTS) $(RESET_TIMING_STEPPINGS))

reset-timing-force:

# Each target runs RESET_TIMING_JOBS simulators, so they are made one at a time.
reset-timing-starts:
	$(MAKE) --no-print-directory -j1 $(addprefix reset-timing-,$(RESET_TIMING_STARTS))
reset-timing-steppings:
	$(MAKE) --no-print-directory -j1 $(addprefix reset-timing-,$(RESET_TIMING_STEPPINGS))

# One netlist: $(1) name, $(2) layout folder. The layout is read, never made
# here, so its files are stamped by content rather than named as prerequisites.
define reset_timing_netlist
$(RESET_TIMING)/$(1)/inputs.sha: reset-timing-force
	mkdir -p $$(@D)
	for file in $(2)/$(DESIGN).v $(2)/$(DESIGN)_slow.spef; do \
		[ -s $$$$file ] || { echo "reset timing of $(1): $$$$file is missing"; exit 1; }; done
	sha256sum $(2)/$(DESIGN).v $(2)/$(DESIGN)_slow.spef > $$@.next
	if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

$(RESET_TIMING)/$(1)/slow.sdf: $(RESET_TIMING)/$(1)/inputs.sha flow/reset_timing_sdf.tcl flow/settings.tcl \
		tools/sdf_hook.tcl
	BUILD_DIR=$(BUILD) SDF_NETLIST=$(2)/$(DESIGN).v SDF_SPEF=$(2)/$(DESIGN)_slow.spef SDF_OUT=$$@.next \
		$(PNR) flow/reset_timing_sdf.tcl > $$(@D)/sdf.log 2>&1 || { tail -20 $$(@D)/sdf.log; exit 1; }
	grep -q '^SDF written' $$(@D)/sdf.log
	mv $$@.next $$@

$(RESET_TIMING)/$(1)/registers.svh: $(RESET_TIMING)/$(1)/inputs.sha scripts/reset_timing_registers.py
	python3 scripts/reset_timing_registers.py --netlist $(2)/$(DESIGN).v --out $$@

# Probe: where the copy and the access edges fall, with no reset
$(RESET_TIMING)/$(1)/probe.trials: $(RESET_TIMING)/$(1)/slow.sdf $(RESET_TIMING)/$(1)/registers.svh \
		$(RESET_TIMING_BENCH) tools/reset_timing.mk tools/reset_timing_log.py
	printf '%s\n' $(2)/$(DESIGN).v $(SIM_KIT_MODELS) $(RESET_TIMING_BENCH) > $$(@D)/files.f
	$$(call reset_timing_probe,$$(@D),+core_period_ps=$(call reset_timing_period,$(1)))

$(RESET_TIMING)/$(1)/plan.txt: $(RESET_TIMING)/$(1)/probe.trials scripts/reset_timing_plan.py
	python3 scripts/reset_timing_plan.py --probe $$< --registers $(RESET_TIMING)/$(1)/registers.svh \
		--core-period-ps $(call reset_timing_period,$(1)) --step-ps $(RESET_TIMING_STEP_PS) \
		--chunks $(RESET_TIMING_JOBS) --folder $$(@D)

$(RESET_TIMING)/$(1)/chunks.done: $(RESET_TIMING)/$(1)/plan.txt
	rm -f $$@
	$$(call reset_timing_chunks,$$(@D))
	touch $$@

reset-timing-$(1): $(RESET_TIMING)/$(1)/chunks.done scripts/reset_timing_summary.py
	python3 scripts/reset_timing_summary.py --folder $(RESET_TIMING)/$(1) --netlist $(2)/$(DESIGN).v \
		--expect $(call reset_timing_expect,$(1)) --out $(RESET_TIMING)/$(1)/summary.txt
endef
$(foreach name,$(RESET_TIMING_STARTS) $(RESET_TIMING_STEPPINGS),\
	$(eval $(call reset_timing_netlist,$(name),$(RESET_TIMING_LAYOUT_$(name)))))

# Seen to fail: a sweep with a half write where none may be, one with none
# where one must be, and one cut short
RESET_TIMING_CASES = tests/cases/reset_timing
reset-timing-tests:
	mkdir -p $(RESET_TIMING)/tests
	! python3 scripts/reset_timing_summary.py --folder $(RESET_TIMING_CASES)/half_write --netlist half_write \
		--expect clean --out $(RESET_TIMING)/tests/half_write.txt > /dev/null
	grep -q '^FAIL 1 faulting trials' $(RESET_TIMING)/tests/half_write.txt
	! python3 scripts/reset_timing_summary.py --folder $(RESET_TIMING_CASES)/no_fault --netlist no_fault \
		--expect fault --out $(RESET_TIMING)/tests/no_fault.txt > /dev/null
	grep -q '^FAIL no half write' $(RESET_TIMING)/tests/no_fault.txt
	! python3 scripts/reset_timing_summary.py --folder $(RESET_TIMING_CASES)/cut_short --netlist cut_short \
		--expect fault --out $(RESET_TIMING)/tests/cut_short.txt > /dev/null
	grep -q '^FAIL .* of 4 trials, finished False' $(RESET_TIMING)/tests/cut_short.txt
	@echo "reset-timing tests: 3 bad inputs, each failed as expected"
