# Revision E: revision C1's function and clocks in a smaller outline, laid
# out afresh (outline, pins, macro places, grid, placement and clock tree)

REVISION_E = $(BUILD)/revision_e
REVISION_E_SETTINGS ?= flow/revision_e_settings.tcl
REVISION_E_SOURCE = $(REVISION_E)/source

.PHONY: revision-e-source revision-e-synth revision-e-floorplan revision-e-place revision-e-ci-flow \
	revision-e-global-route revision-e-layout revision-e-force
revision-e-force:
revision-e-source: $(REVISION_E_SOURCE)/applied

# Revision C1's RTL and testbench, copied unchanged
$(REVISION_E_SOURCE)/inputs.sha: $(REVISION_C1_SOURCE)/applied revision-e-force
	mkdir -p $(@D)
	sha256sum $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_C1_SOURCE)/tb/*.sv > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(REVISION_E_SOURCE)/applied: $(REVISION_E_SOURCE)/inputs.sha
	rm -rf $(REVISION_E_SOURCE)/rtl $(REVISION_E_SOURCE)/tb $@
	mkdir -p $(REVISION_E_SOURCE)/rtl $(REVISION_E_SOURCE)/tb
	cp $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_E_SOURCE)/rtl/
	cp $(REVISION_C1_SOURCE)/tb/*.sv $(REVISION_E_SOURCE)/tb/
	touch $@

# The layout flow in a folder of its own, at the released 7.0 ns, with the
# B stepping's limits and revision E's floorplan settings
REVISION_E_MAKE = $(MAKE) BUILD=$(REVISION_E) \
	RTL_FILES='$$(sort $$(wildcard $(REVISION_E_SOURCE)/rtl/*.v))' \
	SYNTH_SDC=constraints/func.sdc,constraints/revision_b.sdc \
	SYNTH_OPTIONS="defines=STALL_COUNTERS" EQUIV_REF_OPTIONS="-D STALL_COUNTERS" \
	FLOW_SDC="constraints/func.sdc constraints/revision_b.sdc" \
	FLOW_SHIFT_SDC="constraints/shift.sdc constraints/revision_b.sdc" \
	FLOW_REVISION_SETTINGS=$(REVISION_E_SETTINGS) SPARE_OPTIONS="--spares spare_" \
	FLOORPLAN_INPUTS="flow/interface_pins.tcl" FLOORPLAN_CHECK_OPTIONS="--aspect 1.3333 1.5 --pin-order" \
	UTILIZATION_TARGET=0.65 UTILIZATION_BAD_TARGET=0.53 CONGESTION_OPTIONS="--window 0,0,2033,1369 --scale 3"

revision-e-synth: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) synth
revision-e-floorplan: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) floorplan
revision-e-place: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) place
revision-e-ci-flow: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) ci-flow
revision-e-layout: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) layout
revision-e-global-route: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) $(REVISION_E)/global_route/$(DESIGN).odb $(REVISION_E)/global_route/congestion.png

# ECO on the routed database: the last setup, hold and limit misses
REVISION_E_ECO = $(REVISION_E)/eco
REVISION_E_FINAL = $(REVISION_E_ECO)/final
REVISION_E_SDC = constraints/func.sdc constraints/shift.sdc constraints/revision_b.sdc
REVISION_E_SCRIPTS = flow/revision_e_settings.tcl eco/settings.tcl flow/settings.tcl flow/route_settings.tcl \
	flow/corner_views.tcl flow/via_rc.tcl
REVISION_E_ECO_RUN = FLOW_REVISION_SETTINGS=flow/revision_e_settings.tcl BUILD_DIR=$(REVISION_E) \
	ECO_BASE=$(REVISION_E)/final ECO_BUILD=$(REVISION_E_ECO) ECO_NAME="revision E" $(PNR)

$(eval $(call content_stamp,revision_e/eco/repair,$(REVISION_E)/final/$(DESIGN).def $(REVISION_E_SDC) \
	eco/routed_repair.tcl eco/e_settings.tcl tools/eco_hold_hook.tcl tools/eco_setup_hook.tcl $(REVISION_E_SCRIPTS)))
$(eval $(call content_stamp,revision_e/eco/route,$(REVISION_E_ECO)/repair/$(DESIGN).odb $(REVISION_E_SDC) \
	eco/route.tcl $(REVISION_E_SCRIPTS)))
$(eval $(call content_stamp,revision_e/eco/final,$(REVISION_E_ECO)/route/$(DESIGN).odb $(REVISION_E_SDC) \
	eco/final.tcl flow/clock_sinks.tcl $(REVISION_E_SCRIPTS)))

# The routed database that the ECO stage starts from; the layout checks run
# on the ECO stage's final views
.PHONY: revision-e-final
revision-e-final: $(REVISION_E_SOURCE)/applied
	$(REVISION_E_MAKE) final congestion-picture
$(REVISION_E)/final/$(DESIGN).def: revision-e-final
$(REVISION_E_ECO)/repair/$(DESIGN).odb: $(REVISION_E_ECO)/repair/inputs.sha
	rm -f $@
	ECO_REPAIR_SETTINGS=eco/e_settings.tcl $(REVISION_E_ECO_RUN) eco/routed_repair.tcl > $(REVISION_E_ECO)/repair/repair.log 2>&1 \
		|| { tail -30 $(REVISION_E_ECO)/repair/repair.log; exit 1; }
	head -2 $(REVISION_E_ECO)/repair/changes.txt
	cat $(REVISION_E_ECO)/repair/timing_before.txt $(REVISION_E_ECO)/repair/timing_after.txt | grep 'worst slack'
$(REVISION_E_ECO)/route/$(DESIGN).odb: $(REVISION_E_ECO)/route/inputs.sha
	rm -f $@
	ROUTE_THREADS=$(ROUTE_THREADS) $(REVISION_E_ECO_RUN) eco/route.tcl > $(REVISION_E_ECO)/route/route.log 2>&1 \
		|| { tail -30 $(REVISION_E_ECO)/route/route.log; exit 1; }
	grep 'router markers' $(REVISION_E_ECO)/route/route.log
$(REVISION_E_FINAL)/$(DESIGN).def: $(REVISION_E_ECO)/final/inputs.sha
	rm -f $@
	$(REVISION_E_ECO_RUN) eco/final.tcl > $(REVISION_E_FINAL)/final.log 2>&1 || { tail -30 $(REVISION_E_FINAL)/final.log; exit 1; }
	sha256sum $@
$(addprefix $(REVISION_E_FINAL)/$(DESIGN),.odb .v _power.v .spef _slow.spef _fast.spef) $(REVISION_E_FINAL)/clock_sinks.tsv: \
		$(REVISION_E_FINAL)/$(DESIGN).def

$(REVISION_E_FINAL)/timing.pass: $(REVISION_E_FINAL)/$(DESIGN).def eco/timing.tcl $(REVISION_E_SDC) $(REVISION_E_SCRIPTS)
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode $(REVISION_E_ECO_RUN) eco/timing.tcl > $(REVISION_E_FINAL)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(REVISION_E_FINAL)/timing_$$mode.log; exit 1; }; \
		head -1 $(REVISION_E_FINAL)/timing_$$mode.txt; tail -1 $(REVISION_E_FINAL)/timing_$$mode.txt; \
	done
	touch $@

$(REVISION_E_FINAL)/$(DESIGN).gds: $(REVISION_E_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(REVISION_E_FINAL)/$(DESIGN).def -rd gds=$@ \
		-rd tech=$(KIT_LIBS)/sg13g2.lyt -rd top=$(DESIGN) \
		-rd lefs="$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
		-rd cells="$(KIT_LIBS)/gds/sg13g2_stdcell.gds $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(SRAM_LEFS)))" \
		> $(REVISION_E_FINAL)/gds.log 2>&1 || { tail -20 $(REVISION_E_FINAL)/gds.log; exit 1; }
	tail -1 $(REVISION_E_FINAL)/gds.log

.PHONY: revision-e-eco
revision-e-eco: $(REVISION_E_FINAL)/$(DESIGN).gds $(REVISION_E_FINAL)/timing.pass

# Own checks of revision E: feed points, insertion and skew, hold buffers,
# scan shift through every chain, the floorplan and scan targets with the
# outline's utilization, aspect and pin order, four-state reset, spare list
REVISION_E_CONFIG = signoff/$(DESIGN)_e.toml
REVISION_E_SIGNOFF = $(BUILD)/signoff/revision_e
SIGNOFF_E_ARGS ?=

$(REVISION_E_FINAL)/power_sources.toml: $(REVISION_E_FINAL)/$(DESIGN).def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

.PHONY: revision-e-checks revision-e-check-tests signoff-e
revision-e-checks: revision-e-eco $(REVISION_E_FINAL)/power_sources.toml $(SCAN_DIR)/cells.v
	while IFS= read -r line; do grep -qxF -- "$$line" $(REVISION_E_CONFIG) \
		|| { echo "the feed points in $(REVISION_E_CONFIG) differ from $(REVISION_E_FINAL)/power_sources.toml"; exit 1; }; done \
		< $(REVISION_E_FINAL)/power_sources.toml
	python3 scripts/clock_report.py $(REVISION_E_FINAL)/clock_sinks.tsv > $(REVISION_E_FINAL)/clock_report.txt \
		|| { cat $(REVISION_E_FINAL)/clock_report.txt; exit 1; }
	tail -2 $(REVISION_E_FINAL)/clock_report.txt
	python3 scripts/hold_buffers.py $(REVISION_E_FINAL)/$(DESIGN).def > $(REVISION_E_FINAL)/hold_buffers.txt \
		|| { cat $(REVISION_E_FINAL)/hold_buffers.txt; exit 1; }
	tail -2 $(REVISION_E_FINAL)/hold_buffers.txt
	python3 scripts/scan_shift.py $(REVISION_E_FINAL)/$(DESIGN).v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --stitch-log $(REVISION_E)/scan_stitch/scan_stitch.log --spares spare_ \
		--work $(SCAN_DIR)/revision_e --jobs $(FLOW_THREADS) > $(REVISION_E_FINAL)/scan_shift.txt \
		|| { cat $(REVISION_E_FINAL)/scan_shift.txt; exit 1; }
	tail -1 $(REVISION_E_FINAL)/scan_shift.txt
	python3 scripts/utilization.py $(REVISION_E)/floorplan/$(DESIGN).def --scan-twins --target 0.65
	python3 scripts/check_floorplan.py --def $(REVISION_E_FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--settings flow/revision_e_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_E)/floorplan/$(DESIGN).def \
		--legal --spares spare_ --aspect 1.3333 1.5 --pin-order
	python3 scripts/spare_list.py $(REVISION_E_FINAL)/$(DESIGN).def > $(REVISION_E_FINAL)/spares.txt \
		|| { cat $(REVISION_E_FINAL)/spares.txt; exit 1; }
	sed -n '1,3p' $(REVISION_E_FINAL)/spares.txt
	$(REVISION_E_MAKE) xcheck XCHECK_DEFINES=STALL_COUNTERS
	diff -r $(REVISION_C1_SOURCE)/rtl $(REVISION_E_SOURCE)/rtl && echo "revision E's RTL is revision C1's"
	$(REVISION_E_MAKE) equiv

# The same checks seen to fail on bad inputs
revision-e-check-tests: revision-e-checks
	$(REVISION_E_MAKE) layout-check-tests floorplan-check-tests
	mkdir -p $(REVISION_E)/tests
	python3 tests/cases/pin_order/make_case.py $(REVISION_E_FINAL)/$(DESIGN).def $(REVISION_E)/tests/pin_order.def
	! python3 scripts/check_floorplan.py --def $(REVISION_E)/tests/pin_order.def --settings flow/settings.tcl \
		--settings flow/revision_e_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_E)/floorplan/$(DESIGN).def \
		--pin-order > $(REVISION_E)/tests/pin_order.log
	grep 'do not rise in bit order' $(REVISION_E)/tests/pin_order.log
	! python3 scripts/check_floorplan.py --def $(REVISION_E_FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--settings flow/revision_e_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_E)/floorplan/$(DESIGN).def \
		--aspect 1.0 1.3333 > $(REVISION_E)/tests/aspect.log
	grep 'die aspect' $(REVISION_E)/tests/aspect.log
	python3 tests/cases/reset_value_unknown/make_case.py $(REVISION_E_SOURCE)/rtl $(REVISION_E)/tests/reset_value_unknown
	! $(MAKE) --no-print-directory xcheck BUILD=$(REVISION_E)/tests/reset_value_unknown XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_E)/tests/reset_value_unknown/*.v)" > $(REVISION_E)/tests/reset_value_unknown.log 2>&1
	grep 'XCHECK FAIL' $(REVISION_E)/tests/reset_value_unknown/xcheck/xcheck.log

signoff-e: revision-e-checks revision-e-check-tests
	signoff run $(REVISION_E_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_E_ARGS) --out $(REVISION_E_SIGNOFF)

# Pictures of revision E's routed layout and of its congestion at global route
.PHONY: revision-e-picture
revision-e-picture: $(REVISION_E_FINAL)/$(DESIGN).png
$(REVISION_E_FINAL)/$(DESIGN).png: $(REVISION_E_FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(REVISION_E_FINAL)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(REVISION_E_FINAL)/picture.log 2>&1 \
		|| { tail -20 $(REVISION_E_FINAL)/picture.log; exit 1; }
