# Revision F: the all-layer revision of the E chip, in revision E's outline and
# pins, laid out afresh from stepping C2's function with the discard counters
# cleared by either reset

REVISION_F_SETTINGS ?= flow/revision_f_settings.tcl
REVISION_F_LAYOUT_SCRIPTS = flow/revision_e_settings.tcl flow/port_cells.tcl flow/revision_f_spares.tcl \
	flow/revision_f_spare_groups.tsv flow/revision_f_rc.tcl

.PHONY: revision-f-synth revision-f-floorplan revision-f-place revision-f-ci-flow \
	revision-f-global-route revision-f-layout

# The layout flow in a folder of its own, at the released 7.0 ns, with the
# B stepping's limits and revision F's floorplan settings. The floorplan check
# also holds band 0's code buffer at its lift and the south pins' first cells
# over their pins.
REVISION_F_FLOORPLAN_OPTIONS = --code-buffer-lift 0:17.56 --port-cells
# Bands start at their run lists, since band 0's code buffer is lifted
REVISION_F_BANDS = --bands 0,351.54,684.18,1016.82,1400
REVISION_F_MAKE = $(MAKE) BUILD=$(REVISION_F) \
	RTL_FILES='$$(sort $$(wildcard $(REVISION_F_SOURCE)/rtl/*.v))' \
	SYNTH_SDC=constraints/func.sdc,constraints/revision_b.sdc \
	SYNTH_OPTIONS="defines=STALL_COUNTERS" EQUIV_REF_OPTIONS="-D STALL_COUNTERS" \
	FLOW_SDC="constraints/func.sdc constraints/revision_b.sdc" \
	FLOW_SHIFT_SDC="constraints/shift.sdc constraints/revision_b.sdc" \
	FLOW_REVISION_SETTINGS=$(REVISION_F_SETTINGS) FLOW_REVISION_SCRIPTS="$(REVISION_F_LAYOUT_SCRIPTS)" \
	SPARE_OPTIONS="--spares spare_" FLOORPLAN_INPUTS="flow/interface_pins.tcl" \
	FLOORPLAN_CHECK_OPTIONS="--aspect 1.3333 1.5 --pin-order $(REVISION_F_FLOORPLAN_OPTIONS)" \
	UTILIZATION_TARGET=0.65 UTILIZATION_BAD_TARGET=0.53 CONGESTION_OPTIONS="--window 0,0,2033,1369 --scale 3"

revision-f-synth: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) synth
revision-f-floorplan: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) floorplan
revision-f-place: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) place
revision-f-ci-flow: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) ci-flow
revision-f-layout: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) layout
revision-f-global-route: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) $(REVISION_F)/global_route/$(DESIGN).odb $(REVISION_F)/global_route/congestion.png

# ECO on the routed database: the last setup, hold and limit misses
REVISION_F_ECO = $(REVISION_F)/eco
REVISION_F_FINAL = $(REVISION_F_ECO)/final
REVISION_F_SDC = constraints/func.sdc constraints/shift.sdc constraints/revision_b.sdc
REVISION_F_ECO_SCRIPTS = flow/revision_f_settings.tcl $(REVISION_F_LAYOUT_SCRIPTS) eco/settings.tcl flow/settings.tcl flow/route_settings.tcl \
	flow/corner_views.tcl flow/via_rc.tcl
REVISION_F_ECO_RUN = FLOW_REVISION_SETTINGS=flow/revision_f_settings.tcl BUILD_DIR=$(REVISION_F) \
	ECO_BASE=$(REVISION_F)/final ECO_BUILD=$(REVISION_F_ECO) ECO_NAME="revision F" $(PNR)

$(eval $(call content_stamp,revision_f/eco/repair,$(REVISION_F)/final/$(DESIGN).def $(REVISION_F_SDC) \
	eco/routed_repair.tcl eco/f_settings.tcl tools/eco_hold_hook.tcl tools/eco_setup_hook.tcl $(REVISION_F_ECO_SCRIPTS)))
$(eval $(call content_stamp,revision_f/eco/route,$(REVISION_F_ECO)/repair/$(DESIGN).odb $(REVISION_F_SDC) \
	eco/route.tcl $(REVISION_F_ECO_SCRIPTS)))
$(eval $(call content_stamp,revision_f/eco/final,$(REVISION_F_ECO)/route/$(DESIGN).odb $(REVISION_F_SDC) \
	eco/final.tcl flow/clock_sinks.tcl $(REVISION_F_ECO_SCRIPTS)))

# The routed database that the ECO stage starts from; the layout checks run
# on the ECO stage's final views
.PHONY: revision-f-final
revision-f-final: $(REVISION_F_SOURCE)/rtl.applied
	$(REVISION_F_MAKE) final congestion-picture
$(REVISION_F)/final/$(DESIGN).def: revision-f-final
$(REVISION_F_ECO)/repair/$(DESIGN).odb: $(REVISION_F_ECO)/repair/inputs.sha
	rm -f $@
	ECO_REPAIR_SETTINGS=eco/f_settings.tcl $(REVISION_F_ECO_RUN) eco/routed_repair.tcl > $(REVISION_F_ECO)/repair/repair.log 2>&1 \
		|| { tail -30 $(REVISION_F_ECO)/repair/repair.log; exit 1; }
	head -2 $(REVISION_F_ECO)/repair/changes.txt
	cat $(REVISION_F_ECO)/repair/timing_before.txt $(REVISION_F_ECO)/repair/timing_after.txt | grep 'worst slack'
$(REVISION_F_ECO)/route/$(DESIGN).odb: $(REVISION_F_ECO)/route/inputs.sha
	rm -f $@
	ROUTE_THREADS=$(ROUTE_THREADS) $(REVISION_F_ECO_RUN) eco/route.tcl > $(REVISION_F_ECO)/route/route.log 2>&1 \
		|| { tail -30 $(REVISION_F_ECO)/route/route.log; exit 1; }
	grep 'router markers' $(REVISION_F_ECO)/route/route.log
$(REVISION_F_FINAL)/$(DESIGN).def: $(REVISION_F_ECO)/final/inputs.sha
	rm -f $@
	$(REVISION_F_ECO_RUN) eco/final.tcl > $(REVISION_F_FINAL)/final.log 2>&1 || { tail -30 $(REVISION_F_FINAL)/final.log; exit 1; }
	sha256sum $@
$(addprefix $(REVISION_F_FINAL)/$(DESIGN),.odb .v _power.v .spef _slow.spef _fast.spef) $(REVISION_F_FINAL)/clock_sinks.tsv: \
		$(REVISION_F_FINAL)/$(DESIGN).def

$(REVISION_F_FINAL)/timing.pass: $(REVISION_F_FINAL)/$(DESIGN).def eco/timing.tcl $(REVISION_F_SDC) $(REVISION_F_ECO_SCRIPTS)
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode $(REVISION_F_ECO_RUN) eco/timing.tcl > $(REVISION_F_FINAL)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(REVISION_F_FINAL)/timing_$$mode.log; exit 1; }; \
		head -1 $(REVISION_F_FINAL)/timing_$$mode.txt; tail -1 $(REVISION_F_FINAL)/timing_$$mode.txt; \
	done
	touch $@

$(REVISION_F_FINAL)/$(DESIGN).gds: $(REVISION_F_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(REVISION_F_FINAL)/$(DESIGN).def -rd gds=$@ \
		-rd tech=$(KIT_LIBS)/sg13g2.lyt -rd top=$(DESIGN) \
		-rd lefs="$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
		-rd cells="$(KIT_LIBS)/gds/sg13g2_stdcell.gds $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(SRAM_LEFS)))" \
		> $(REVISION_F_FINAL)/gds.log 2>&1 || { tail -20 $(REVISION_F_FINAL)/gds.log; exit 1; }
	tail -1 $(REVISION_F_FINAL)/gds.log

.PHONY: revision-f-eco
revision-f-eco: $(REVISION_F_FINAL)/$(DESIGN).gds $(REVISION_F_FINAL)/timing.pass

# Own checks of revision F: feed points, insertion and skew, hold buffers,
# scan shift through every chain, the floorplan and scan targets with the
# outline's utilization, aspect and pin order, four-state reset, spare list
REVISION_F_CONFIG = signoff/$(DESIGN)_f.toml
REVISION_F_SIGNOFF = $(BUILD)/signoff/revision_f

$(REVISION_F_FINAL)/power_sources.toml: $(REVISION_F_FINAL)/$(DESIGN).def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

.PHONY: revision-f-checks revision-f-check-tests signoff-f
revision-f-checks: revision-f-eco $(REVISION_F_FINAL)/power_sources.toml $(SCAN_DIR)/cells.v
	while IFS= read -r line; do grep -qxF -- "$$line" $(REVISION_F_CONFIG) \
		|| { echo "the feed points in $(REVISION_F_CONFIG) differ from $(REVISION_F_FINAL)/power_sources.toml"; exit 1; }; done \
		< $(REVISION_F_FINAL)/power_sources.toml
	python3 scripts/clock_report.py $(REVISION_F_FINAL)/clock_sinks.tsv $(REVISION_F_BANDS) > $(REVISION_F_FINAL)/clock_report.txt \
		|| { cat $(REVISION_F_FINAL)/clock_report.txt; exit 1; }
	tail -2 $(REVISION_F_FINAL)/clock_report.txt
	python3 scripts/hold_buffers.py $(REVISION_F_FINAL)/$(DESIGN).def > $(REVISION_F_FINAL)/hold_buffers.txt \
		|| { cat $(REVISION_F_FINAL)/hold_buffers.txt; exit 1; }
	tail -2 $(REVISION_F_FINAL)/hold_buffers.txt
	python3 scripts/scan_shift.py $(REVISION_F_FINAL)/$(DESIGN).v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --stitch-log $(REVISION_F)/scan_stitch/scan_stitch.log --spares spare_ \
		--work $(SCAN_DIR)/revision_f --jobs $(FLOW_THREADS) > $(REVISION_F_FINAL)/scan_shift.txt \
		|| { cat $(REVISION_F_FINAL)/scan_shift.txt; exit 1; }
	tail -1 $(REVISION_F_FINAL)/scan_shift.txt
	python3 scripts/utilization.py $(REVISION_F)/floorplan/$(DESIGN).def --scan-twins --target 0.65
	python3 scripts/check_floorplan.py --def $(REVISION_F_FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--settings flow/revision_f_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_F)/floorplan/$(DESIGN).def \
		--legal --spares spare_ --aspect 1.3333 1.5 --pin-order $(REVISION_F_FLOORPLAN_OPTIONS)
	python3 scripts/spare_list.py $(REVISION_F_FINAL)/$(DESIGN).def > $(REVISION_F_FINAL)/spares.txt \
		|| { cat $(REVISION_F_FINAL)/spares.txt; exit 1; }
	sed -n '1,3p' $(REVISION_F_FINAL)/spares.txt
	$(REVISION_F_MAKE) xcheck XCHECK_DEFINES=STALL_COUNTERS
	$(REVISION_F_MAKE) equiv

# The same checks seen to fail on bad inputs
revision-f-check-tests: revision-f-checks
	$(REVISION_F_MAKE) layout-check-tests floorplan-check-tests
	mkdir -p $(REVISION_F)/tests
	python3 tests/cases/pin_order/make_case.py $(REVISION_F_FINAL)/$(DESIGN).def $(REVISION_F)/tests/pin_order.def
	! python3 scripts/check_floorplan.py --def $(REVISION_F)/tests/pin_order.def --settings flow/settings.tcl \
		--settings flow/revision_f_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_F)/floorplan/$(DESIGN).def \
		--pin-order > $(REVISION_F)/tests/pin_order.log
	grep 'do not rise in bit order' $(REVISION_F)/tests/pin_order.log
	! python3 scripts/check_floorplan.py --def $(REVISION_F_FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--settings flow/revision_f_settings.tcl --sdc constraints/func.sdc --floorplan-def $(REVISION_F)/floorplan/$(DESIGN).def \
		--aspect 1.0 1.3333 > $(REVISION_F)/tests/aspect.log
	grep 'die aspect' $(REVISION_F)/tests/aspect.log
	python3 tests/cases/reset_value_unknown/make_case.py $(REVISION_F_SOURCE)/rtl $(REVISION_F)/tests/reset_value_unknown
	! $(MAKE) --no-print-directory xcheck BUILD=$(REVISION_F)/tests/reset_value_unknown XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_F)/tests/reset_value_unknown/*.v)" > $(REVISION_F)/tests/reset_value_unknown.log 2>&1
	grep 'XCHECK FAIL' $(REVISION_F)/tests/reset_value_unknown/xcheck/xcheck.log

# Setup at global route against the routed extraction, before the ECO
# stage's repair, within 0.1 ns
.PHONY: revision-f-correlation
revision-f-correlation: revision-f-final
	$(REVISION_F_MAKE) route-correlation route-correlation-tests CORRELATION_LIMIT=0.1

# The own checks of flow/revision_f_checks.mk start from the built layout
REVISION_F_CHECK_DEPS = revision-f-eco

signoff-f: revision-f-checks revision-f-check-tests revision-f-correlation \
		revision-f-spare-check revision-f-spare-check-test revision-f-port-nets revision-f-port-nets-test \
		bench-f-c2 bench-after-burst bench-head-read xcheck-f-test
	$(MAKE) reset-crossings-f-synth reset-crossings-f-final reset-crossings-f-tests
	signoff run $(REVISION_F_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(REVISION_F_SIGNOFF)

# Pictures of revision F's routed layout and of its congestion at global route
.PHONY: revision-f-picture
revision-f-picture: $(REVISION_F_FINAL)/$(DESIGN).png
$(REVISION_F_FINAL)/$(DESIGN).png: $(REVISION_F_FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(REVISION_F_FINAL)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(REVISION_F_FINAL)/picture.log 2>&1 \
		|| { tail -20 $(REVISION_F_FINAL)/picture.log; exit 1; }

# Band 0's pin channel: the lifted code buffer, the first cells of the south
# pins under it and their wires, from the routed layout
.PHONY: revision-f-channel-picture
revision-f-channel-picture: $(REVISION_F_FINAL)/channel.png
$(REVISION_F_FINAL)/channel.png: $(REVISION_F_FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(REVISION_F_FINAL)/$(DESIGN).def PICTURE_PNG=$@ PICTURE_AREA="300 0 1110 110" PICTURE_RESOLUTION=0.4 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(REVISION_F_FINAL)/channel_picture.log 2>&1 \
		|| { tail -20 $(REVISION_F_FINAL)/channel_picture.log; exit 1; }
