# Revision D: revision C1's function at the 160 MHz core clock, laid out afresh

REVISION_D = $(BUILD)/revision_d
REVISION_D_SOURCE = $(REVISION_D)/source
REVISION_D_PATCH = eco/d.patch
REVISION_D_PERIOD := $(shell sed -n 's/^set ::core_period //p' constraints/revision_d.sdc)

.PHONY: revision-d-source revision-d-synth revision-d-place revision-d-ci-flow revision-d-layout revision-d-force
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
	FLOW_REVISION_SETTINGS=flow/revision_d_settings.tcl

revision-d-synth: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) synth
revision-d-place: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) place
revision-d-ci-flow: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) ci-flow
revision-d-layout: $(REVISION_D_SOURCE)/applied
	$(REVISION_D_MAKE) layout
