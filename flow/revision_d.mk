# Revision D: revision C1's function at the 160 MHz core clock, laid out afresh

REVISION_D = $(BUILD)/revision_d
REVISION_D_SOURCE = $(REVISION_D)/source
REVISION_D_PATCH = eco/d.patch
REVISION_D_PERIOD := $(shell sed -n 's/^set ::core_period //p' constraints/revision_d.sdc)

.PHONY: revision-d-source revision-d-synth revision-d-place revision-d-ci-flow revision-d-global-route revision-d-layout revision-d-force
revision-d-force:
revision-d-source: $(REVISION_D_SOURCE)/applied

# Revision C1's RTL and testbench, with revision D's timing changes
$(REVISION_D_SOURCE)/inputs.sha: $(REVISION_C1_SOURCE)/applied revision-d-force
	mkdir -p $(@D)
	sha256sum $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_C1_SOURCE)/tb/*.sv $(wildcard $(REVISION_D_PATCH)) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(REVISION_D_SOURCE)/applied: $(REVISION_D_SOURCE)/inputs.sha
	rm -rf $(REVISION_D_SOURCE)/rtl $(REVISION_D_SOURCE)/tb $@
	mkdir -p $(REVISION_D_SOURCE)/rtl $(REVISION_D_SOURCE)/tb
	cp $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_D_SOURCE)/rtl/
	cp $(REVISION_C1_SOURCE)/tb/*.sv $(REVISION_D_SOURCE)/tb/
	if [ -f $(REVISION_D_PATCH) ]; then \
		patch -p1 -d $(REVISION_D_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $(REVISION_D_PATCH) > $(REVISION_D_SOURCE)/patch.log 2>&1 \
			|| { cat $(REVISION_D_SOURCE)/patch.log; echo "$(REVISION_D_PATCH) does not apply to revision C1's sources"; exit 1; }; \
		if grep -E 'offset|fuzz' $(REVISION_D_SOURCE)/patch.log; then \
			echo "$(REVISION_D_PATCH) applies only with an offset or fuzz"; exit 1; fi; \
		cat $(REVISION_D_SOURCE)/patch.log; fi
	touch $@

# The layout flow in a folder of its own, with the period, the B stepping's
# limits and revision D's floorplan settings
REVISION_D_MAKE = $(MAKE) BUILD=$(REVISION_D) \
	RTL_FILES='$$(sort $$(wildcard $(REVISION_D_SOURCE)/rtl/*.v))' \
	SYNTH_SDC=constraints/func.sdc,constraints/revision_b.sdc \
	SYNTH_OPTIONS="defines=STALL_COUNTERS core_period=$(REVISION_D_PERIOD)" EQUIV_REF_OPTIONS="-D STALL_COUNTERS" \
	FLOW_SDC="constraints/revision_d.sdc constraints/func.sdc constraints/revision_b.sdc" \
	FLOW_SHIFT_SDC="constraints/revision_d.sdc constraints/shift.sdc constraints/revision_b.sdc" \
	FLOW_REVISION_SETTINGS=flow/revision_d_settings.tcl SPARE_OPTIONS="--spares spare_" \
	FLOORPLAN_INPUTS="flow/released_pins.tcl $(BUILD)/floorplan/$(DESIGN).def"

revision-d-synth: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) synth
revision-d-place: $(REVISION_D_SOURCE)/applied $(BUILD)/floorplan/$(DESIGN).odb
	$(REVISION_D_MAKE) place
revision-d-ci-flow: $(REVISION_D_SOURCE)/applied $(BUILD)/floorplan/$(DESIGN).odb
	$(REVISION_D_MAKE) ci-flow
revision-d-layout: $(REVISION_D_SOURCE)/applied $(BUILD)/floorplan/$(DESIGN).odb
	$(REVISION_D_MAKE) layout
revision-d-global-route: $(REVISION_D_SOURCE)/applied $(BUILD)/floorplan/$(DESIGN).odb
	$(REVISION_D_MAKE) $(REVISION_D)/global_route/$(DESIGN).odb

# ECO on the routed database: the last setup, hold and limit misses
REVISION_D_ECO = $(REVISION_D)/eco
REVISION_D_FINAL = $(REVISION_D_ECO)/final
REVISION_D_SDC = constraints/revision_d.sdc constraints/func.sdc constraints/shift.sdc constraints/revision_b.sdc
REVISION_D_SCRIPTS = flow/revision_d_settings.tcl eco/settings.tcl flow/settings.tcl flow/route_settings.tcl \
	flow/corner_views.tcl flow/via_rc.tcl
REVISION_D_ECO_RUN = FLOW_REVISION_SETTINGS=flow/revision_d_settings.tcl BUILD_DIR=$(REVISION_D) \
	ECO_BASE=$(REVISION_D)/final ECO_BUILD=$(REVISION_D_ECO) ECO_NAME="revision D" $(PNR)

$(eval $(call content_stamp,revision_d/eco/repair,$(REVISION_D)/final/$(DESIGN).def $(REVISION_D_SDC) \
	eco/routed_repair.tcl eco/d_settings.tcl tools/eco_hold_hook.tcl tools/eco_setup_hook.tcl $(REVISION_D_SCRIPTS)))
$(eval $(call content_stamp,revision_d/eco/route,$(REVISION_D_ECO)/repair/$(DESIGN).odb $(REVISION_D_SDC) \
	eco/route.tcl $(REVISION_D_SCRIPTS)))
$(eval $(call content_stamp,revision_d/eco/final,$(REVISION_D_ECO)/route/$(DESIGN).odb $(REVISION_D_SDC) \
	eco/final.tcl flow/clock_sinks.tcl $(REVISION_D_SCRIPTS)))

$(REVISION_D)/final/$(DESIGN).def: revision-d-layout
$(REVISION_D_ECO)/repair/$(DESIGN).odb: $(REVISION_D_ECO)/repair/inputs.sha
	rm -f $@
	ECO_REPAIR_SETTINGS=eco/d_settings.tcl $(REVISION_D_ECO_RUN) eco/routed_repair.tcl > $(REVISION_D_ECO)/repair/repair.log 2>&1 \
		|| { tail -30 $(REVISION_D_ECO)/repair/repair.log; exit 1; }
	head -2 $(REVISION_D_ECO)/repair/changes.txt
	cat $(REVISION_D_ECO)/repair/timing_before.txt $(REVISION_D_ECO)/repair/timing_after.txt | grep 'worst slack'
$(REVISION_D_ECO)/route/$(DESIGN).odb: $(REVISION_D_ECO)/route/inputs.sha
	rm -f $@
	ROUTE_THREADS=$(ROUTE_THREADS) $(REVISION_D_ECO_RUN) eco/route.tcl > $(REVISION_D_ECO)/route/route.log 2>&1 \
		|| { tail -30 $(REVISION_D_ECO)/route/route.log; exit 1; }
	grep 'router markers' $(REVISION_D_ECO)/route/route.log
$(REVISION_D_FINAL)/$(DESIGN).def: $(REVISION_D_ECO)/final/inputs.sha
	rm -f $@
	$(REVISION_D_ECO_RUN) eco/final.tcl > $(REVISION_D_FINAL)/final.log 2>&1 || { tail -30 $(REVISION_D_FINAL)/final.log; exit 1; }
	sha256sum $@
$(addprefix $(REVISION_D_FINAL)/$(DESIGN),.odb .v _power.v .spef _slow.spef _fast.spef) $(REVISION_D_FINAL)/clock_sinks.tsv: \
		$(REVISION_D_FINAL)/$(DESIGN).def

$(REVISION_D_FINAL)/timing.pass: $(REVISION_D_FINAL)/$(DESIGN).def eco/timing.tcl $(REVISION_D_SDC) $(REVISION_D_SCRIPTS)
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode $(REVISION_D_ECO_RUN) eco/timing.tcl > $(REVISION_D_FINAL)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(REVISION_D_FINAL)/timing_$$mode.log; exit 1; }; \
		head -1 $(REVISION_D_FINAL)/timing_$$mode.txt; tail -1 $(REVISION_D_FINAL)/timing_$$mode.txt; \
	done
	touch $@

$(REVISION_D_FINAL)/$(DESIGN).gds: $(REVISION_D_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(REVISION_D_FINAL)/$(DESIGN).def -rd gds=$@ \
		-rd tech=$(KIT_LIBS)/sg13g2.lyt -rd top=$(DESIGN) \
		-rd lefs="$(KIT_LIBS)/lef/sg13g2_tech.lef $(KIT_LIBS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
		-rd cells="$(KIT_LIBS)/gds/sg13g2_stdcell.gds $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(SRAM_LEFS)))" \
		> $(REVISION_D_FINAL)/gds.log 2>&1 || { tail -20 $(REVISION_D_FINAL)/gds.log; exit 1; }
	tail -1 $(REVISION_D_FINAL)/gds.log

.PHONY: revision-d-eco
revision-d-eco: $(REVISION_D_FINAL)/$(DESIGN).gds $(REVISION_D_FINAL)/timing.pass

# Own checks of revision D: feed points, insertion and skew, hold buffers,
# scan shift through every chain, the floorplan and scan targets, four-state
# reset, and LEF pins equal to revision A's
REVISION_D_CONFIG = signoff/$(DESIGN)_d.toml
REVISION_D_CHECKS = $(REVISION_D)/checks
REVISION_D_SIGNOFF = $(BUILD)/signoff/revision_d
SIGNOFF_D_ARGS ?=

$(REVISION_D_FINAL)/power_sources.toml: $(REVISION_D_FINAL)/$(DESIGN).def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

$(REVISION_D_CHECKS)/revision_a.lef: $(BUILD)/final/$(DESIGN).odb flow/handoff_abstract.tcl
	mkdir -p $(@D)
	HANDOFF_LAYOUT=$< HANDOFF_LEF=$@ FLOW_THREADS=$(FLOW_THREADS) $(PNR) flow/handoff_abstract.tcl \
		> $(REVISION_D_CHECKS)/revision_a_lef.log 2>&1 || { tail -20 $(REVISION_D_CHECKS)/revision_a_lef.log; exit 1; }
$(REVISION_D_CHECKS)/revision_d.lef: $(REVISION_D_FINAL)/$(DESIGN).odb flow/handoff_abstract.tcl
	mkdir -p $(@D)
	HANDOFF_LAYOUT=$< HANDOFF_LEF=$@ FLOW_THREADS=$(FLOW_THREADS) $(PNR) flow/handoff_abstract.tcl \
		> $(REVISION_D_CHECKS)/revision_d_lef.log 2>&1 || { tail -20 $(REVISION_D_CHECKS)/revision_d_lef.log; exit 1; }

.PHONY: revision-d-checks revision-d-check-tests signoff-d
revision-d-checks: revision-d-eco $(REVISION_D_FINAL)/power_sources.toml $(SCAN_DIR)/cells.v \
		$(REVISION_D_CHECKS)/revision_a.lef $(REVISION_D_CHECKS)/revision_d.lef
	while IFS= read -r line; do grep -qxF -- "$$line" $(REVISION_D_CONFIG) \
		|| { echo "the feed points in $(REVISION_D_CONFIG) differ from $(REVISION_D_FINAL)/power_sources.toml"; exit 1; }; done \
		< $(REVISION_D_FINAL)/power_sources.toml
	python3 scripts/clock_report.py $(REVISION_D_FINAL)/clock_sinks.tsv > $(REVISION_D_FINAL)/clock_report.txt \
		|| { cat $(REVISION_D_FINAL)/clock_report.txt; exit 1; }
	tail -2 $(REVISION_D_FINAL)/clock_report.txt
	python3 scripts/hold_buffers.py $(REVISION_D_FINAL)/$(DESIGN).def > $(REVISION_D_FINAL)/hold_buffers.txt \
		|| { cat $(REVISION_D_FINAL)/hold_buffers.txt; exit 1; }
	tail -2 $(REVISION_D_FINAL)/hold_buffers.txt
	python3 scripts/scan_shift.py $(REVISION_D_FINAL)/$(DESIGN).v --cells $(SCAN_DIR)/cells.v \
		$(foreach lef,$(SRAM_LEFS),--lef $(lef)) --stitch-log $(REVISION_D)/scan_stitch/scan_stitch.log --spares spare_ \
		--work $(SCAN_DIR)/revision_d --jobs $(FLOW_THREADS) > $(REVISION_D_FINAL)/scan_shift.txt \
		|| { cat $(REVISION_D_FINAL)/scan_shift.txt; exit 1; }
	tail -1 $(REVISION_D_FINAL)/scan_shift.txt
	python3 scripts/check_floorplan.py --def $(REVISION_D)/detail_place/$(DESIGN).def --settings flow/settings.tcl \
		--sdc constraints/func.sdc --floorplan-def $(REVISION_D)/floorplan/$(DESIGN).def --legal --spares spare_
	python3 scripts/spare_list.py $(REVISION_D_FINAL)/$(DESIGN).def > $(REVISION_D_FINAL)/spares.txt \
		|| { cat $(REVISION_D_FINAL)/spares.txt; exit 1; }
	sed -n '1,3p' $(REVISION_D_FINAL)/spares.txt
	python3 scripts/lef_pins.py $(REVISION_D_CHECKS)/revision_a.lef $(REVISION_D_CHECKS)/revision_d.lef
	$(REVISION_D_MAKE) xcheck XCHECK_DEFINES=STALL_COUNTERS
	if [ -f $(REVISION_D_PATCH) ]; then echo "revision D's RTL has timing changes ($(REVISION_D_PATCH))"; \
	else diff -r $(REVISION_C1_SOURCE)/rtl $(REVISION_D_SOURCE)/rtl && echo "revision D's RTL is revision C1's"; fi
	$(REVISION_D_MAKE) equiv

# The same checks seen to fail on bad inputs
revision-d-check-tests: revision-d-checks
	$(REVISION_D_MAKE) layout-check-tests floorplan-check-tests
	mkdir -p $(REVISION_D_CHECKS)/tests
	python3 tests/cases/lef_pin_moved/make_case.py $(REVISION_D_CHECKS)/revision_d.lef $(REVISION_D_CHECKS)/tests/pin_moved.lef
	! python3 scripts/lef_pins.py $(REVISION_D_CHECKS)/revision_a.lef $(REVISION_D_CHECKS)/tests/pin_moved.lef \
		> $(REVISION_D_CHECKS)/tests/pin_moved.log
	grep 'lef_pins: FAIL' $(REVISION_D_CHECKS)/tests/pin_moved.log

signoff-d: revision-d-checks revision-d-check-tests $(BUILD)/final/$(DESIGN).def $(REVISION_D)/bench/applied
	signoff run $(REVISION_D_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_D_ARGS) --out $(REVISION_D_SIGNOFF)

# Picture of revision D's routed layout
.PHONY: revision-d-picture
revision-d-picture: $(REVISION_D_FINAL)/$(DESIGN).png
$(REVISION_D_FINAL)/$(DESIGN).png: $(REVISION_D_FINAL)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(REVISION_D_FINAL)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(REVISION_D_FINAL)/picture.log 2>&1 \
		|| { tail -20 $(REVISION_D_FINAL)/picture.log; exit 1; }
