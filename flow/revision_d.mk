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
	SYNTH_OPTIONS="defines=STALL_COUNTERS core_period=$(REVISION_D_PERIOD)" \
	FLOW_SDC="constraints/revision_d.sdc constraints/func.sdc constraints/revision_b.sdc" \
	FLOW_SHIFT_SDC="constraints/shift.sdc constraints/revision_b.sdc" \
	FLOW_REVISION_SETTINGS=flow/revision_d_settings.tcl SCAN_SHIFT_OPTIONS="--spares spare_"

revision-d-synth: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) synth
revision-d-place: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) place
revision-d-ci-flow: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) ci-flow
revision-d-layout: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) layout
revision-d-global-route: $(REVISION_D_SOURCE)/applied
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
	eco/d_repair.tcl tools/eco_hold_hook.tcl tools/eco_setup_hook.tcl $(REVISION_D_SCRIPTS)))
$(eval $(call content_stamp,revision_d/eco/route,$(REVISION_D_ECO)/repair/$(DESIGN).odb $(REVISION_D_SDC) \
	eco/route.tcl $(REVISION_D_SCRIPTS)))
$(eval $(call content_stamp,revision_d/eco/final,$(REVISION_D_ECO)/route/$(DESIGN).odb $(REVISION_D_SDC) \
	eco/final.tcl flow/clock_sinks.tcl $(REVISION_D_SCRIPTS)))

$(REVISION_D)/final/$(DESIGN).def: revision-d-layout
$(REVISION_D_ECO)/repair/$(DESIGN).odb: $(REVISION_D_ECO)/repair/inputs.sha
	rm -f $@
	$(REVISION_D_ECO_RUN) eco/d_repair.tcl > $(REVISION_D_ECO)/repair/repair.log 2>&1 \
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
