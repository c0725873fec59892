# Stepping B1: the reset-crossing fix added to revision B's routed database

REVISION_B1 ?= $(BUILD)/revision_b1
REVISION_B1_CONFIG ?= signoff/$(DESIGN)_b1.toml
REVISION_B1_FINAL = $(REVISION_B1)/final
REVISION_B1_TESTS = $(REVISION_B1)/tests
REVISION_B1_REPORTS = $(REVISION_B1)/reports
REVISION_B1_THREADS = 4
ECO_B1_SCRIPTS = eco/b1_settings.tcl eco/settings.tcl eco/c_room.tcl flow/settings.tcl flow/route_settings.tcl \
	flow/corner_views.tcl flow/via_rc.tcl $(ECO_B1_SETTINGS)
# A start laid out afresh may add settings of its own (eco/run_ends.mk)
ECO_B1_SETTINGS ?=
ECO_B1_RUN = ECO_BASE=$(REVISION_B)/final ECO_BUILD=$(REVISION_B1) ECO_B1_BUILD=$(REVISION_B1) ECO_B1_SETTINGS=$(ECO_B1_SETTINGS) \
	FLOW_THREADS=$(REVISION_B1_THREADS) $(PNR) -threads $(REVISION_B1_THREADS)
ECO_B1_LEFS = $(foreach lef,$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS),--lef $(lef))

.PHONY: revision-b1-layout revision-b1-checks revision-b1-check-tests revision-b1-sinks revision-b1-sink-test \
	revision-b1-picture revision-b1-signoff-partial
revision-b1-layout: $(REVISION_B1_FINAL)/$(DESIGN).gds $(REVISION_B1_FINAL)/timing.pass

# The patch: new cells on free sites beside their logic, each clock's tap,
# hold padding where the new registers need it, and the change list
$(REVISION_B1)/patch/inputs.sha: $(REVISION_B)/final/$(DESIGN).odb $(REVISION_B)/final/$(DESIGN)_slow.spef \
		$(REVISION_B)/final/$(DESIGN)_fast.spef eco/b1_patch.tcl $(ECO_B1_SCRIPTS) constraints/func.sdc \
		constraints/shift.sdc constraints/revision_b.sdc eco-force
	mkdir -p $(@D)
	sha256sum $(filter-out eco-force,$^) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(REVISION_B1)/patch/$(DESIGN).def: $(REVISION_B1)/patch/inputs.sha
	rm -f $@
	$(ECO_B1_RUN) eco/b1_patch.tcl > $(REVISION_B1)/patch/patch.log 2>&1 || { tail -30 $(REVISION_B1)/patch/patch.log; exit 1; }
	grep -E '^(clock|tap|hold|patch|source buffer)' $(REVISION_B1)/patch/patch.log

# Route of the change. A net that lost pins keeps its wiring, cut back from
# the pins that left, unless the patch released it; a pin that joins a net
# with wiring is routed as a branch to it. Every other net is held as fixed
# wiring, with the tracks beside clock metal blocked.
$(REVISION_B1)/route/held.def: $(REVISION_B1)/patch/$(DESIGN).def scripts/eco_branches.py scripts/def_hold_nets.py
	mkdir -p $(@D)
	python3 scripts/eco_branches.py $< $(REVISION_B1)/patch/changes.tsv $(ECO_B1_LEFS) \
		--route-def $(REVISION_B1)/route/route.def --wiring $(REVISION_B1)/route/wiring.tcl \
		--branches $(REVISION_B1)/route/branches.tsv --change-nets $(REVISION_B1)/route/change_nets.txt \
		--gained-nets $(REVISION_B1)/route/gained_nets.txt
	python3 scripts/def_hold_nets.py $(REVISION_B1)/route/route.def $(ECO_B1_LEFS) --out $@ \
		--nets $(REVISION_B1)/route/nets.txt --keepouts $(REVISION_B1)/route/keepouts.txt \
		--neighbours $(REVISION_B1)/route/neighbours.txt
$(REVISION_B1)/route/routed.def: $(REVISION_B1)/route/held.def eco/b1_route_held.tcl $(ECO_B1_SCRIPTS)
	$(ECO_B1_RUN) eco/b1_route_held.tcl > $(REVISION_B1)/route/route_held.log 2>&1 \
		|| { tail -30 $(REVISION_B1)/route/route_held.log; exit 1; }
	grep 'Number of violations' $(REVISION_B1)/route/route_held.log | tail -2 | head -1
$(REVISION_B1)/route/$(DESIGN).odb: $(REVISION_B1)/route/routed.def scripts/def_route_wires.py eco/b1_route.tcl $(ECO_B1_SCRIPTS)
	rm -f $@
	python3 scripts/def_route_wires.py $< $(REVISION_B1)/route/held.def --nets $(REVISION_B1)/route/nets.txt \
		--out $(REVISION_B1)/route/wires.tcl
	$(ECO_B1_RUN) eco/b1_route.tcl > $(REVISION_B1)/route/route.log 2>&1 || { tail -30 $(REVISION_B1)/route/route.log; exit 1; }
	grep -E '^(route:|router markers)' $(REVISION_B1)/route/route.log

# Views and extraction, by revision B's own final step
$(REVISION_B1_FINAL)/$(DESIGN).def: $(REVISION_B1)/route/$(DESIGN).odb eco/final.tcl flow/clock_sinks.tcl $(ECO_B1_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	$(ECO_B1_RUN) eco/final.tcl > $(REVISION_B1_FINAL)/final.log 2>&1 || { tail -30 $(REVISION_B1_FINAL)/final.log; exit 1; }
	sha256sum $@
$(addprefix $(REVISION_B1_FINAL)/$(DESIGN),.odb .v _power.v .spef _slow.spef _fast.spef): $(REVISION_B1_FINAL)/$(DESIGN).def

$(REVISION_B1_FINAL)/$(DESIGN).gds: $(REVISION_B1_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(REVISION_B1_FINAL)/$(DESIGN).def -rd gds=$@ \
		-rd tech=$(KIT_LIBS)/sg13g2.lyt -rd top=$(DESIGN) \
		-rd lefs="$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
		-rd cells="$(KIT_LIBS)/gds/sg13g2_stdcell.gds $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(SRAM_LEFS)))" \
		> $(REVISION_B1_FINAL)/gds.log 2>&1 || { tail -20 $(REVISION_B1_FINAL)/gds.log; exit 1; }
	tail -1 $(REVISION_B1_FINAL)/gds.log

# Setup, hold and slew in each mode, on the extraction
$(REVISION_B1_FINAL)/timing.pass: $(REVISION_B1_FINAL)/$(DESIGN).def eco/timing.tcl $(ECO_B1_SCRIPTS)
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_NAME="revision B1" $(ECO_B1_RUN) eco/timing.tcl > $(REVISION_B1_FINAL)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(REVISION_B1_FINAL)/timing_$$mode.log; exit 1; }; \
		head -1 $(REVISION_B1_FINAL)/timing_$$mode.txt; tail -1 $(REVISION_B1_FINAL)/timing_$$mode.txt; \
	done
	touch $@

# Own checks: instances added or moved, hold buffers, macros, clock wiring and
# the scan shift against revision A's stitched lengths
revision-b1-checks: $(REVISION_B1_FINAL)/timing.pass $(SCAN_DIR)/cells.v
	python3 scripts/eco_changes.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_B1_FINAL)/$(DESIGN).def \
		> $(REVISION_B1_FINAL)/changes.txt || { tail -4 $(REVISION_B1_FINAL)/changes.txt; exit 1; }
	tail -3 $(REVISION_B1_FINAL)/changes.txt
	python3 scripts/hold_buffers.py $(REVISION_B1_FINAL)/$(DESIGN).def > $(REVISION_B1_FINAL)/hold_buffers.txt \
		|| { cat $(REVISION_B1_FINAL)/hold_buffers.txt; exit 1; }
	tail -2 $(REVISION_B1_FINAL)/hold_buffers.txt
	python3 scripts/macro_places.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_B1_FINAL)/$(DESIGN).def \
		> $(REVISION_B1_FINAL)/macro_places.txt || { grep FAIL $(REVISION_B1_FINAL)/macro_places.txt; exit 1; }
	tail -1 $(REVISION_B1_FINAL)/macro_places.txt
	python3 scripts/clock_wiring_check.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_B1_FINAL)/$(DESIGN).def \
		> $(REVISION_B1_FINAL)/clock_wiring.txt || { cat $(REVISION_B1_FINAL)/clock_wiring.txt; exit 1; }
	tail -2 $(REVISION_B1_FINAL)/clock_wiring.txt
	python3 scripts/scan_shift.py $(REVISION_B1_FINAL)/$(DESIGN).v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --stitch-log $(BUILD)/scan_stitch/scan_stitch.log \
		--work $(REVISION_B1)/scan_shift --jobs $(REVISION_B1_THREADS) > $(REVISION_B1_FINAL)/scan_shift.txt \
		|| { cat $(REVISION_B1_FINAL)/scan_shift.txt; exit 1; }
	tail -1 $(REVISION_B1_FINAL)/scan_shift.txt

# Own checks seen to fail on bad inputs
revision-b1-check-tests: $(REVISION_B1_FINAL)/timing.pass $(SCAN_DIR)/cells.v
	mkdir -p $(REVISION_B1_TESTS)
	python3 tests/cases/eco_moved_cells/make_case.py $(REVISION_B1_FINAL)/$(DESIGN).def $(REVISION_B1_TESTS)/eco_moved_cells.def
	! python3 scripts/eco_changes.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_B1_TESTS)/eco_moved_cells.def \
		> $(REVISION_B1_TESTS)/eco_moved_cells.log
	grep 'FAIL' $(REVISION_B1_TESTS)/eco_moved_cells.log
	python3 tests/cases/hold_area/make_case.py $(REVISION_B1_FINAL)/$(DESIGN).def $(REVISION_B1_TESTS)/hold_area.def
	! python3 scripts/hold_buffers.py $(REVISION_B1_TESTS)/hold_area.def > $(REVISION_B1_TESTS)/hold_area.log
	grep 'FAIL' $(REVISION_B1_TESTS)/hold_area.log
	python3 tests/cases/scan_cut/make_case.py $(REVISION_B1_FINAL)/$(DESIGN).v $(REVISION_B1_TESTS)/scan_cut.v
	! python3 scripts/scan_shift.py $(REVISION_B1_TESTS)/scan_cut.v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --stitch-log $(BUILD)/scan_stitch/scan_stitch.log \
		--work $(REVISION_B1)/scan_shift_cut --jobs $(REVISION_B1_THREADS) > $(REVISION_B1_TESTS)/scan_cut.log
	grep 'FAIL' $(REVISION_B1_TESTS)/scan_cut.log
	rm -rf $(REVISION_B1_TESTS)/slew_limit_cut
	mkdir -p $(REVISION_B1_TESTS)/slew_limit_cut/constraints $(REVISION_B1_TESTS)/slew_limit_cut/final
	ln -s $(abspath flow) $(abspath eco) $(REVISION_B1_TESTS)/slew_limit_cut/
	ln -s $(abspath constraints/func.sdc) $(abspath constraints/shift.sdc) $(REVISION_B1_TESTS)/slew_limit_cut/constraints/
	ln -s $(foreach file,$(DESIGN).odb $(DESIGN)_slow.spef $(DESIGN)_fast.spef,$(abspath $(REVISION_B1_FINAL)/$(file))) \
		$(REVISION_B1_TESTS)/slew_limit_cut/final/
	python3 tests/cases/slew_limit_cut/make_case.py constraints/revision_b.sdc \
		$(REVISION_B1_TESTS)/slew_limit_cut/constraints/revision_b.sdc
	! { cd $(REVISION_B1_TESTS)/slew_limit_cut && ECO_MODE=func ECO_NAME="revision B1" ECO_BASE=$(abspath $(REVISION_B)/final) \
		ECO_BUILD=. FLOW_THREADS=$(REVISION_B1_THREADS) BUILD_DIR=$(abspath $(BUILD)) $(PNR) -threads $(REVISION_B1_THREADS) \
		eco/timing.tcl; } > $(REVISION_B1_TESTS)/slew_limit_cut.log 2>&1
	grep 'revision B1 misses' $(REVISION_B1_TESTS)/slew_limit_cut.log

# Clock arrival of every sink of revision B on sign-off's extraction, at
# the three corners, within 1 ps (the parasitics of revision B's sign-off
# and of stepping B1's partial sign-off run)
REVISION_B1_SIGNOFF_PARTIAL = $(REVISION_B1)/signoff_partial
b1_sink_session = REPORT_DEF=$(1).def REPORT_SPEF_DIR=$(2)/parasitics REPORT_CORNER=$(3) REPORT_MODE=func \
	REPORT_DIR=$(4) REPORT_EXTRA_SDC=constraints/revision_b.sdc REPORT_THREADS=$(REVISION_B1_THREADS) \
	BUILD_DIR=$(BUILD) FLOW_THREADS=$(REVISION_B1_THREADS) $(PNR) -threads $(REVISION_B1_THREADS) flow/clock_corners.tcl
revision-b1-sinks: $(REVISION_B1_FINAL)/$(DESIGN).def
	for corner in $(REPORT_CORNERS); do \
		mkdir -p $(REVISION_B1_REPORTS)/revision_b1/$$corner; \
		$(call b1_sink_session,$(REVISION_B1_FINAL)/$(DESIGN),$(REVISION_B1_SIGNOFF_PARTIAL),$$corner,$(REVISION_B1_REPORTS)/revision_b1) \
			> $(REVISION_B1_REPORTS)/revision_b1/$$corner/func.log 2>&1 \
			|| { tail -20 $(REVISION_B1_REPORTS)/revision_b1/$$corner/func.log; exit 1; }; \
	done
	python3 scripts/sink_compare.py $(BUILD)/reports/revision_b $(REVISION_B1_REPORTS)/revision_b1 --tolerance 0.001 \
		> $(REVISION_B1_REPORTS)/sink_compare.txt || { grep -v '^FAIL' $(REVISION_B1_REPORTS)/sink_compare.txt; exit 1; }
	cat $(REVISION_B1_REPORTS)/sink_compare.txt

# Its failing input: stepping B1's report with one sink 6 ps later
revision-b1-sink-test:
	rm -rf $(REVISION_B1_TESTS)/sinks
	mkdir -p $(REVISION_B1_TESTS)
	python3 tests/cases/sink_moved/make_case.py $(REVISION_B1_REPORTS)/revision_b1 $(REVISION_B1_TESTS)/sinks
	! python3 scripts/sink_compare.py $(BUILD)/reports/revision_b $(REVISION_B1_TESTS)/sinks --tolerance 0.001 \
		> $(REVISION_B1_TESTS)/sinks.log
	grep 'FAIL, slow_1p08V_125C: .* moved by [5-9]\.[0-9] ps' $(REVISION_B1_TESTS)/sinks.log

# Picture of the change over revision B (doc/images/revision_b1_change.png)
revision-b1-picture: $(REVISION_B1_FINAL)/$(DESIGN).def scripts/change_picture.py
	python3 scripts/change_picture.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_B1_FINAL)/$(DESIGN).def \
		doc/images/revision_b1_change.png --registers 'request_synced|flush_delay|acknowledge_synced|core_in_reset_delay' \
		--spares no_spare_cells

# Frozen objects and timing on sign-off's extraction
revision-b1-signoff-partial: revision-b1-layout
	signoff run $(REVISION_B1_CONFIG) --only frozen,timing -j $(REVISION_B1_THREADS) --out $(REVISION_B1_SIGNOFF_PARTIAL)

include tools/equiv_b1.mk
