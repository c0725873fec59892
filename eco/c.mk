# Revision C, the stall counters patched into revision B's routed database

REVISION_C ?= $(BUILD)/revision_c
REVISION_C_CONFIG = signoff/$(DESIGN)_c.toml
REVISION_C_FINAL = $(REVISION_C)/final
ECO_C_SDC = constraints/func.sdc constraints/shift.sdc constraints/revision_b.sdc
ECO_C_SCRIPTS = eco/settings.tcl eco/c_settings.tcl flow/settings.tcl flow/route_settings.tcl flow/corner_views.tcl flow/via_rc.tcl
ECO_C_RUN = ECO_BASE=$(REVISION_B)/final ECO_BUILD=$(REVISION_C) ECO_C_BUILD=$(REVISION_C) $(PNR)
ECO_C_LIBERTY = $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(lib))

.PHONY: revision-c revision-c-layout revision-c-patch revision-c-checks revision-c-check-tests signoff-c
revision-c-patch: $(REVISION_C)/patch/$(DESIGN).odb
revision-c-layout: $(REVISION_C_FINAL)/$(DESIGN).gds $(REVISION_C_FINAL)/timing.pass

# The patch: the new registers' cones and those of the registers that the
# equivalence check finds changed, in rounds until it finds none. Each lane's
# counter goes beside the lane's expander, whose stall flag it counts, because
# the register file has no room for its carry chain and buffers.
ECO_C_PATCH_ARGS = --near 'u_register_file\.stall_count\[(\d)\]=u_pixel_pipeline.g_lane[\1].u_expander.'

$(REVISION_C)/patch/inputs.sha: $(REVISION_B)/final/$(DESIGN).def $(REVISION_B)/final/$(DESIGN).v \
		$(REVISION_C_SYNTH)/$(DESIGN).v scripts/eco_patch.py scripts/scan_netlist.py eco-force
	mkdir -p $(@D)
	sha256sum $(filter-out eco-force,$^) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(REVISION_C)/patch/patch.tcl: $(REVISION_C)/patch/inputs.sha tools/equiv_c.mk tools/equiv_failing.py
	$(MAKE) --no-print-directory revision-c-rounds

$(REVISION_C)/patch/$(DESIGN).odb: $(REVISION_C)/patch/patch.tcl eco/c_patch.tcl eco/c_spares.tcl eco/c_room.tcl $(ECO_C_SCRIPTS)
	rm -f $@
	$(ECO_C_RUN) eco/c_patch.tcl > $(REVISION_C)/patch/patch.log 2>&1 || { tail -30 $(REVISION_C)/patch/patch.log; exit 1; }
	grep -E '^(patch|spare cells|cells added)' $(REVISION_C)/patch/patch.log

# Limits, setup and hold of the patched nets, on revision B's extraction of
# the others, then once more on the extraction of a first route
ECO_C_REPAIR_INPUTS = eco/c_repair.tcl eco/c_room.tcl tools/eco_hold_hook.tcl tools/eco_setup_hook.tcl $(ECO_C_SDC) $(ECO_C_SCRIPTS)
$(REVISION_C)/repair/$(DESIGN).odb: $(REVISION_C)/patch/$(DESIGN).odb scripts/spef_drop_nets.py $(ECO_C_REPAIR_INPUTS)
	mkdir -p $(@D)
	rm -f $@
	for corner in slow fast; do python3 scripts/spef_drop_nets.py $(REVISION_B)/final/$(DESIGN)_$$corner.spef \
		--changes $(REVISION_C)/patch/changes.txt --out $(REVISION_C)/repair/base_$$corner.spef || exit 1; done
	ECO_C_FROM=patch ECO_C_TO=repair ECO_C_SPEF=$(REVISION_C)/repair/base_CORNER.spef $(ECO_C_RUN) eco/c_repair.tcl \
		> $(REVISION_C)/repair/repair.log 2>&1 || { tail -30 $(REVISION_C)/repair/repair.log; exit 1; }
	grep -E '^(repair|slew)' $(REVISION_C)/repair/repair.log
	head -2 $(REVISION_C)/repair/timing_after.txt

$(REVISION_C)/fix/$(DESIGN).odb: $(REVISION_C)/extract/$(DESIGN).def $(ECO_C_REPAIR_INPUTS)
	mkdir -p $(@D)
	rm -f $@
	ECO_C_FROM=route ECO_C_TO=fix ECO_C_SPEF=$(REVISION_C)/extract/$(DESIGN)_CORNER.spef $(ECO_C_RUN) eco/c_repair.tcl \
		> $(REVISION_C)/fix/fix.log 2>&1 || { tail -30 $(REVISION_C)/fix/fix.log; exit 1; }
	grep -E '^(repair|slew)' $(REVISION_C)/fix/fix.log
	head -2 $(REVISION_C)/fix/timing_before.txt
	head -2 $(REVISION_C)/fix/timing_after.txt

# Routes, and the extraction of each. Every net that keeps its wiring is held
# as special wiring, with the tracks beside clock metal kept free, while the
# patched nets are routed. A held signal net that the router's violations pair
# with a routed net is released and the route runs once more (the third and
# fourth rounds of a trial released 4 and 3 more nets), unless it lies beside
# clock metal: its coupling to the clock would go with its wiring. What is
# left goes to the mend in eco/c_route.tcl.
# The wiring then goes back into the database, which is checked whole.
ECO_C_ROUTE_SCRIPTS = eco/c_route_held.tcl eco/c_route.tcl scripts/def_hold_nets.py scripts/def_route_wires.py \
	scripts/held_route_conflicts.py tools/eco_route_hook.tcl
define eco_c_route
$(REVISION_C)/$(2)/$(DESIGN).odb: $(REVISION_C)/$(1)/$(DESIGN).odb $(ECO_C_ROUTE_SCRIPTS) $(ECO_C_SDC) $(ECO_C_SCRIPTS)
	mkdir -p $$(@D)
	rm -f $$@ $(REVISION_C)/$(2)/release.txt
	touch $(REVISION_C)/$(2)/release.txt
	for round in 1 2; do \
		python3 scripts/def_hold_nets.py $(REVISION_C)/$(1)/$(DESIGN).def \
			$(foreach lef,$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS),--lef $(lef)) \
			--release $(REVISION_C)/$(2)/release.txt --out $(REVISION_C)/$(2)/held.def --nets $(REVISION_C)/$(2)/nets.txt \
			--neighbours $(REVISION_C)/$(2)/neighbours.txt --keepouts $(REVISION_C)/$(2)/keepouts.txt || exit 1; \
		ECO_C_TO=$(2) ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_C_RUN) eco/c_route_held.tcl \
			> $(REVISION_C)/$(2)/route_held_$$$$round.log 2>&1 || { tail -30 $(REVISION_C)/$(2)/route_held_$$$$round.log; exit 1; }; \
		grep -E '^held route' $(REVISION_C)/$(2)/route_held_$$$$round.log; \
		python3 scripts/held_route_conflicts.py $(REVISION_C)/$(2)/route_drc.rpt $(REVISION_C)/$(2)/held.def \
			--nets $(REVISION_C)/$(2)/nets.txt --release $(REVISION_C)/$(2)/release.txt \
			--keep $(REVISION_C)/$(2)/neighbours.txt > $(REVISION_C)/$(2)/conflicts_$$$$round.txt || { cat $(REVISION_C)/$(2)/conflicts_$$$$round.txt; exit 1; }; \
		tail -1 $(REVISION_C)/$(2)/conflicts_$$$$round.txt; \
		if grep -q '^held_route_conflicts: 0 held nets released' $(REVISION_C)/$(2)/conflicts_$$$$round.txt; then break; fi; \
	done
	python3 scripts/def_route_wires.py $(REVISION_C)/$(2)/routed.def $(REVISION_C)/$(2)/held.def \
		--nets $(REVISION_C)/$(2)/nets.txt --out $(REVISION_C)/$(2)/wires.tcl
	ECO_C_FROM=$(1) ECO_C_TO=$(2) $(ECO_C_RUN) eco/c_route.tcl > $(REVISION_C)/$(2)/route.log 2>&1 \
		|| { tail -30 $(REVISION_C)/$(2)/route.log; exit 1; }
	grep -E '^(route:|route mended|held route in|router markers)' $(REVISION_C)/$(2)/route.log
endef
$(eval $(call eco_c_route,repair,route))
$(eval $(call eco_c_route,fix,route_again))
$(REVISION_C)/repair/$(DESIGN).def: $(REVISION_C)/repair/$(DESIGN).odb
$(REVISION_C)/fix/$(DESIGN).def: $(REVISION_C)/fix/$(DESIGN).odb

$(REVISION_C)/extract/$(DESIGN).def: $(REVISION_C)/route/$(DESIGN).odb eco/c_final.tcl flow/clock_sinks.tcl $(ECO_C_SDC) $(ECO_C_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	ECO_C_FROM=route ECO_C_TO=extract $(ECO_C_RUN) eco/c_final.tcl > $(REVISION_C)/extract/final.log 2>&1 \
		|| { tail -30 $(REVISION_C)/extract/final.log; exit 1; }

$(REVISION_C_FINAL)/$(DESIGN).def: $(REVISION_C)/route_again/$(DESIGN).odb eco/c_final.tcl flow/clock_sinks.tcl $(ECO_C_SDC) $(ECO_C_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	ECO_C_FROM=route_again ECO_C_TO=final $(ECO_C_RUN) eco/c_final.tcl > $(REVISION_C_FINAL)/final.log 2>&1 \
		|| { tail -30 $(REVISION_C_FINAL)/final.log; exit 1; }
	sha256sum $@
$(addprefix $(REVISION_C_FINAL)/$(DESIGN),.odb .v _power.v .spef _slow.spef _fast.spef): $(REVISION_C_FINAL)/$(DESIGN).def

$(REVISION_C_FINAL)/$(DESIGN).gds: $(REVISION_C_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(REVISION_C_FINAL)/$(DESIGN).def -rd gds=$@ \
		-rd tech=$(KIT_LIBS)/sg13g2.lyt -rd top=$(DESIGN) \
		-rd lefs="$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
		-rd cells="$(KIT_LIBS)/gds/sg13g2_stdcell.gds $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(SRAM_LEFS)))" \
		> $(REVISION_C_FINAL)/gds.log 2>&1 || { tail -20 $(REVISION_C_FINAL)/gds.log; exit 1; }
	tail -1 $(REVISION_C_FINAL)/gds.log

# Setup, hold and slew in each mode, on the extraction
$(REVISION_C_FINAL)/timing.pass: $(REVISION_C_FINAL)/$(DESIGN).def eco/timing.tcl $(ECO_C_SDC) $(ECO_C_SCRIPTS)
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_NAME="revision C" $(ECO_C_RUN) eco/timing.tcl > $(REVISION_C_FINAL)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(REVISION_C_FINAL)/timing_$$mode.log; exit 1; }; \
		head -1 $(REVISION_C_FINAL)/timing_$$mode.txt; tail -1 $(REVISION_C_FINAL)/timing_$$mode.txt; \
	done
	touch $@

$(REVISION_C_FINAL)/power_sources.toml: $(REVISION_C_FINAL)/$(DESIGN).def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

revision-c: revision-c-layout revision-c-checks revision-c-equiv

# Own checks: the change's instances added or moved, spare cells apart, hold
# buffers, macros, feed points and the scan shift
revision-c-checks: $(REVISION_C_FINAL)/timing.pass $(REVISION_C_FINAL)/power_sources.toml $(SCAN_DIR)/cells.v
	python3 scripts/eco_changes.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_FINAL)/$(DESIGN).def --spares spare_ \
		> $(REVISION_C_FINAL)/changes.txt || { tail -5 $(REVISION_C_FINAL)/changes.txt; exit 1; }
	tail -5 $(REVISION_C_FINAL)/changes.txt
	python3 scripts/hold_buffers.py $(REVISION_C_FINAL)/$(DESIGN).def > $(REVISION_C_FINAL)/hold_buffers.txt \
		|| { cat $(REVISION_C_FINAL)/hold_buffers.txt; exit 1; }
	tail -2 $(REVISION_C_FINAL)/hold_buffers.txt
	python3 scripts/macro_places.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_FINAL)/$(DESIGN).def \
		> $(REVISION_C_FINAL)/macro_places.txt || { grep FAIL $(REVISION_C_FINAL)/macro_places.txt; exit 1; }
	tail -1 $(REVISION_C_FINAL)/macro_places.txt
	while IFS= read -r line; do grep -qxF -- "$$line" $(REVISION_C_CONFIG) \
		|| { echo "the feed points in $(REVISION_C_CONFIG) differ from $(REVISION_C_FINAL)/power_sources.toml"; exit 1; }; done \
		< $(REVISION_C_FINAL)/power_sources.toml
	python3 scripts/scan_shift.py $(REVISION_C_FINAL)/$(DESIGN).v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --spares spare_ --work $(SCAN_DIR)/revision_c --jobs $(FLOW_THREADS) \
		> $(REVISION_C_FINAL)/scan_shift.txt || { cat $(REVISION_C_FINAL)/scan_shift.txt; exit 1; }
	cat $(REVISION_C_FINAL)/scan_shift.txt
	python3 scripts/clock_wiring_check.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_FINAL)/$(DESIGN).def \
		$$(sed -n 's/^route mended: clock nets changed [0-9]*: *//p' $(REVISION_C)/route/route.log $(REVISION_C)/route_again/route.log \
			| tr ' ' '\n' | sed -n 's/^./--allow &/p') > $(REVISION_C_FINAL)/clock_wiring.txt \
		|| { cat $(REVISION_C_FINAL)/clock_wiring.txt; exit 1; }
	tail -2 $(REVISION_C_FINAL)/clock_wiring.txt

# Own checks seen to fail on bad inputs
REVISION_C_TESTS = $(REVISION_C)/tests
revision-c-check-tests: $(REVISION_C_FINAL)/timing.pass revision-c-equiv-test
	mkdir -p $(REVISION_C_TESTS)
	python3 tests/cases/eco_moved_cells/make_case.py $(REVISION_C_FINAL)/$(DESIGN).def $(REVISION_C_TESTS)/eco_moved_cells.def
	! python3 scripts/eco_changes.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_TESTS)/eco_moved_cells.def --spares spare_ \
		> $(REVISION_C_TESTS)/eco_moved_cells.log
	grep 'FAIL' $(REVISION_C_TESTS)/eco_moved_cells.log
	python3 tests/cases/hold_area/make_case.py $(REVISION_C_FINAL)/$(DESIGN).def $(REVISION_C_TESTS)/hold_area.def
	! python3 scripts/hold_buffers.py $(REVISION_C_TESTS)/hold_area.def > $(REVISION_C_TESTS)/hold_area.log
	grep 'FAIL' $(REVISION_C_TESTS)/hold_area.log
	python3 tests/cases/macro_shifted/make_case.py $(REVISION_C_FINAL)/$(DESIGN).def $(REVISION_C_TESTS)/macro_shifted.def
	! python3 scripts/macro_places.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_TESTS)/macro_shifted.def \
		> $(REVISION_C_TESTS)/macro_shifted.log
	grep 'FAIL' $(REVISION_C_TESTS)/macro_shifted.log
	python3 tests/cases/scan_cut/make_case.py $(REVISION_C_FINAL)/$(DESIGN).v $(REVISION_C_TESTS)/scan_cut.v
	! python3 scripts/scan_shift.py $(REVISION_C_TESTS)/scan_cut.v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --spares spare_ --work $(SCAN_DIR)/revision_c_cut --jobs $(FLOW_THREADS) \
		> $(REVISION_C_TESTS)/scan_cut.log
	grep 'FAIL' $(REVISION_C_TESTS)/scan_cut.log
	python3 tests/cases/clock_wire_moved/make_case.py $(REVISION_C_FINAL)/$(DESIGN).def $(REVISION_C_TESTS)/clock_wire_moved.def \
		clk_fabric_band_2_net
	! python3 scripts/clock_wiring_check.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_TESTS)/clock_wire_moved.def \
		> $(REVISION_C_TESTS)/clock_wire_moved.log
	grep 'FAIL: clock net clk_fabric_band_2_net kept its pins and changed its wiring' $(REVISION_C_TESTS)/clock_wire_moved.log
	mkdir -p $(REVISION_C_TESTS)/route_shifted
	python3 tests/cases/route_shifted/make_case.py $(REVISION_C)/route/wires.tcl $(REVISION_C_TESTS)/route_shifted/wires.tcl
	! ECO_C_FROM=repair ECO_C_TO=tests/route_shifted ECO_C_MEND=0 ECO_C_RELEASE=$(REVISION_C)/route/release.txt \
		$(ECO_C_RUN) eco/c_route.tcl > $(REVISION_C_TESTS)/route_shifted.log 2>&1
	grep -E '^router markers [1-9]' $(REVISION_C_TESTS)/route_shifted.log

# Sign-off of revision C and its clock report on sign-off's extraction. Each
# of revision B's sinks must keep its arrival there within 5 ps
# (sink-compare, once both reports exist).
# SIGNOFF_C_ARGS=--record records revision C's figures alone, so that the
# other two can run beside it.
REVISION_C_SIGNOFF = $(BUILD)/signoff/revision_c
SIGNOFF_C_ARGS ?= $(SIGNOFF_ARGS)
signoff-c: revision-c revision-c-check-tests
	signoff run $(REVISION_C_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_C_ARGS) --out $(REVISION_C_SIGNOFF)
	$(MAKE) clock-corners REPORT_NAME=revision_c LAYOUT=$(REVISION_C_FINAL)/$(DESIGN) \
		SIGNOFF_OUT=$(REVISION_C_SIGNOFF) EXTRA_SDC=constraints/revision_b.sdc

.PHONY: sink-compare sink-compare-tests
sink-compare:
	python3 scripts/sink_compare.py $(BUILD)/reports/revision_b $(BUILD)/reports/revision_c \
		> $(BUILD)/reports/revision_c/sink_compare.txt || { cat $(BUILD)/reports/revision_c/sink_compare.txt; exit 1; }
	cat $(BUILD)/reports/revision_c/sink_compare.txt

# Picture of the change over revision B (doc/images/revision_c_change.png)
.PHONY: change-picture
change-picture: $(REVISION_C_FINAL)/$(DESIGN).def scripts/change_picture.py
	python3 scripts/change_picture.py $(REVISION_B)/final/$(DESIGN).def $(REVISION_C_FINAL)/$(DESIGN).def \
		doc/images/revision_c_change.png

# Which sinks moved, by leaf and sign, at the slow corner of sign-off's
# extraction: an account of sink-compare's miss
.PHONY: sink-causes
sink-causes:
	python3 scripts/sink_causes.py $(BUILD)/reports/revision_b/slow_1p08V_125C/clock_sinks.tsv \
		$(BUILD)/reports/revision_c/slow_1p08V_125C/clock_sinks.tsv --def $(REVISION_C_FINAL)/$(DESIGN).def \
		--patch-log $(REVISION_C)/patch/patch.log \
		--flow $(REVISION_B)/final/clock_sinks.tsv $(REVISION_C_FINAL)/clock_sinks.tsv \
		> $(BUILD)/reports/revision_c/sink_causes.txt || { cat $(BUILD)/reports/revision_c/sink_causes.txt; exit 1; }
	cat $(BUILD)/reports/revision_c/sink_causes.txt

# Where along the tree the sinks moved: arrivals at every clock pin of
# revisions B and C at the slow corner of sign-off's extraction, compared
# (an account of sink-compare's miss, like sink-causes)
.PHONY: sink-paths sink-paths-test
SINK_PATHS_CORNER = slow_1p08V_125C
sink_pin_table = REPORT_DEF=$(1).def REPORT_SPEF_DIR=$(2)/parasitics REPORT_CORNER=$(SINK_PATHS_CORNER) REPORT_MODE=func \
	REPORT_EXTRA_SDC=constraints/revision_b.sdc REPORT_THREADS=$(REPORT_THREADS) REPORT_PIN_TABLE=$(3) \
	$(PNR) flow/clock_pin_arrivals.tcl > $(3:.tsv=.log) 2>&1 || { tail -20 $(3:.tsv=.log); exit 1; }
sink-paths:
	$(call sink_pin_table,$(REVISION_B)/final/$(DESIGN),$(BUILD)/signoff/revision_b,$(BUILD)/reports/revision_b/clock_pins.tsv)
	$(call sink_pin_table,$(REVISION_C_FINAL)/$(DESIGN),$(REVISION_C_SIGNOFF),$(BUILD)/reports/revision_c/clock_pins.tsv)
	python3 scripts/sink_paths.py $(BUILD)/reports/revision_b/clock_pins.tsv $(BUILD)/reports/revision_c/clock_pins.tsv \
		--spef $(BUILD)/signoff/revision_b/parasitics/$(SINK_PATHS_CORNER).spef \
		$(REVISION_C_SIGNOFF)/parasitics/$(SINK_PATHS_CORNER).spef \
		> $(BUILD)/reports/revision_c/sink_paths.txt || { cat $(BUILD)/reports/revision_c/sink_paths.txt; exit 1; }
	cat $(BUILD)/reports/revision_c/sink_paths.txt

# Its failing input: a table that names a pin twice
sink-paths-test: sink-paths
	mkdir -p $(REVISION_C_TESTS)
	{ cat $(BUILD)/reports/revision_c/clock_pins.tsv; sed -n 2p $(BUILD)/reports/revision_c/clock_pins.tsv; } \
		> $(REVISION_C_TESTS)/clock_pins_twice.tsv
	! python3 scripts/sink_paths.py $(BUILD)/reports/revision_b/clock_pins.tsv $(REVISION_C_TESTS)/clock_pins_twice.tsv \
		> $(REVISION_C_TESTS)/sink_paths.log
	grep 'FAIL, .* twice' $(REVISION_C_TESTS)/sink_paths.log

# Lower bound of what new clock pins cost the old sinks of the leaves that
# take them, from the slow corner's Liberty (an estimate; runs/revc-02.rst)
.PHONY: leaf-budget leaf-budget-test
leaf-budget: $(REVISION_C_FINAL)/$(DESIGN).def
	mkdir -p $(BUILD)/reports/revision_c
	LEAVES_DB=$(REVISION_B)/final/$(DESIGN).odb LEAVES_OUT=$(BUILD)/reports/revision_b/clock_leaves.tsv \
		$(PNR) flow/clock_leaves.tcl > $(BUILD)/reports/revision_b/clock_leaves.log 2>&1 \
		|| { tail -20 $(BUILD)/reports/revision_b/clock_leaves.log; exit 1; }
	python3 scripts/leaf_budget.py $(BUILD)/reports/revision_b/clock_leaves.tsv $(CELL_LIB) \
		--patch-log $(REVISION_C)/patch/patch.log --def $(REVISION_C_FINAL)/$(DESIGN).def \
		> $(BUILD)/reports/revision_c/leaf_budget.txt || { cat $(BUILD)/reports/revision_c/leaf_budget.txt; exit 1; }
	cat $(BUILD)/reports/revision_c/leaf_budget.txt

# Its failing input: a patch log that names no new register
leaf-budget-test: leaf-budget
	mkdir -p $(REVISION_C_TESTS)
	grep -v '^clock ' $(REVISION_C)/patch/patch.log > $(REVISION_C_TESTS)/no_registers.log
	! python3 scripts/leaf_budget.py $(BUILD)/reports/revision_b/clock_leaves.tsv $(CELL_LIB) \
		--patch-log $(REVISION_C_TESTS)/no_registers.log --def $(REVISION_C_FINAL)/$(DESIGN).def \
		> $(REVISION_C_TESTS)/leaf_budget.log
	grep 'FAIL, .* names no new register' $(REVISION_C_TESTS)/leaf_budget.log

sink-compare-tests:
	rm -rf $(REVISION_C_TESTS)/sinks
	python3 tests/cases/sink_moved/make_case.py $(BUILD)/reports/revision_c $(REVISION_C_TESTS)/sinks
	! python3 scripts/sink_compare.py $(BUILD)/reports/revision_b $(REVISION_C_TESTS)/sinks > $(REVISION_C_TESTS)/sinks.log
	grep 'FAIL, slow_1p08V_125C: .* moved by 6.0 ps' $(REVISION_C_TESTS)/sinks.log

include tools/equiv_c.mk
