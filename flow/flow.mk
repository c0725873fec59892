# Layout flow from synthesis through detailed placement

DESIGN ?= care_area_decompressor
BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),4)
OPENROAD ?= openroad
export BUILD_DIR = $(BUILD)
export FLOW_THREADS

FLOW_SCRIPTS = flow/settings.tcl flow/views.tcl
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

INPUTS_synth = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
INPUTS_floorplan = $(BUILD)/synth/$(DESIGN).v constraints/func.sdc flow/floorplan.tcl $(FLOW_SCRIPTS)
INPUTS_scan = $(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(FLOW_SCRIPTS)
INPUTS_global_place = $(BUILD)/scan/$(DESIGN).odb constraints/func.sdc flow/global_place.tcl $(FLOW_SCRIPTS)
INPUTS_scan_stitch = $(BUILD)/global_place/$(DESIGN).odb constraints/func.sdc flow/scan_stitch.tcl $(FLOW_SCRIPTS)
INPUTS_detail_place = $(BUILD)/scan_stitch/$(DESIGN).odb constraints/func.sdc flow/detail_place.tcl $(FLOW_SCRIPTS)
INPUTS_equiv = $(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v tools/equiv_job.py
CHECK_INPUTS = constraints/func.sdc constraints/shift.sdc flow/check_design.tcl scripts/check_floorplan.py $(FLOW_SCRIPTS)

.PHONY: synth floorplan place ci-flow picture check-floorplan flow-force
flow-force:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/detail_place/checks.pass $(BUILD)/route_estimate/crossings.txt
ci-flow: $(BUILD)/scan_stitch/checks.pass $(BUILD)/equiv/pass
picture: $(BUILD)/detail_place/$(DESIGN).png
check-floorplan: $(BUILD)/scan_stitch/checks.pass

# The layout that CI places, for the early sign-off run
CI_DEF = $(BUILD)/scan_stitch/$(DESIGN).def

# Content stamps
# A stage runs again only when the content of one of its inputs has changed,
# not when a file was merely written again.
define content_stamp
$(BUILD)/$(1)/inputs.sha: $(2) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef
STAMPED_STAGES = synth floorplan scan global_place scan_stitch detail_place equiv
$(foreach stage,$(STAMPED_STAGES),$(eval $(call content_stamp,$(stage),$(INPUTS_$(stage)))))
$(eval $(call content_stamp,scan_stitch_check,$(BUILD)/scan_stitch/$(DESIGN).odb $(CHECK_INPUTS)))
$(eval $(call content_stamp,detail_place_check,$(BUILD)/detail_place/$(DESIGN).odb $(CHECK_INPUTS)))

# Stages
define layout_stage
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef
$(eval $(call layout_stage,floorplan,floorplan))
$(eval $(call layout_stage,scan,scan_swap))
$(eval $(call layout_stage,global_place,global_place))
$(eval $(call layout_stage,scan_stitch,scan_stitch))
$(eval $(call layout_stage,detail_place,detail_place))
$(BUILD)/scan_stitch/$(DESIGN).v: $(BUILD)/scan_stitch/$(DESIGN).odb

# Checks
$(BUILD)/scan_stitch/checks.pass: $(BUILD)/scan_stitch_check/inputs.sha
	rm -f $@
	CHECK_STAGE=scan_stitch $(PNR) flow/check_design.tcl > $(BUILD)/scan_stitch/checks.log 2>&1 \
		|| { grep -A3 'FAULT\|Error' $(BUILD)/scan_stitch/checks.log | head -60; exit 1; }
	CHECK_STAGE=scan_stitch CHECK_SDC=constraints/shift.sdc $(PNR) flow/check_design.tcl > $(BUILD)/scan_stitch/checks_shift.log 2>&1 \
		|| { grep -A3 'FAULT\|Error' $(BUILD)/scan_stitch/checks_shift.log | head -60; exit 1; }
	python3 scripts/check_floorplan.py --def $(BUILD)/scan_stitch/$(DESIGN).def --settings flow/settings.tcl \
		--sdc constraints/func.sdc --floorplan-def $(BUILD)/floorplan/$(DESIGN).def
	touch $@
$(BUILD)/detail_place/checks.pass: $(BUILD)/detail_place_check/inputs.sha
	rm -f $@
	CHECK_STAGE=detail_place CHECK_LEGAL=1 $(PNR) flow/check_design.tcl > $(BUILD)/detail_place/checks.log 2>&1 \
		|| { grep -A3 'FAULT\|Error' $(BUILD)/detail_place/checks.log | head -60; exit 1; }
	python3 scripts/check_floorplan.py --def $(BUILD)/detail_place/$(DESIGN).def --settings flow/settings.tcl \
		--sdc constraints/func.sdc --floorplan-def $(BUILD)/floorplan/$(DESIGN).def --legal
	touch $@

# Global route estimate, band crossings in the west column
$(BUILD)/route_estimate/crossings.txt: $(BUILD)/detail_place/$(DESIGN).odb flow/route_estimate.tcl scripts/band_crossings.py
	mkdir -p $(@D)
	$(PNR) flow/route_estimate.tcl > $(BUILD)/route_estimate/route_estimate.log 2>&1 \
		|| { tail -30 $(BUILD)/route_estimate/route_estimate.log; exit 1; }
	python3 scripts/band_crossings.py --guide $(BUILD)/route_estimate/$(DESIGN).guide \
		--def $(BUILD)/detail_place/$(DESIGN).def --settings flow/settings.tcl > $@
	cat $@

# Picture of the placed layout
$(BUILD)/detail_place/$(DESIGN).png: $(BUILD)/detail_place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/detail_place/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/detail_place/picture.log; exit 1; }

# Checks seen to fail on bad inputs
.PHONY: floorplan-check-tests
floorplan-check-tests: $(BUILD)/scan_stitch/checks.pass
	mkdir -p $(BUILD)/tests
	python3 tests/cases/macro_turned/make_case.py $(BUILD)/scan_stitch/$(DESIGN).def $(BUILD)/tests/macro_turned.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/tests/macro_turned.def --settings flow/settings.tcl \
		--sdc constraints/func.sdc --floorplan-def $(BUILD)/floorplan/$(DESIGN).def > $(BUILD)/tests/macro_turned.log
	grep 'do not face north' $(BUILD)/tests/macro_turned.log
	python3 tests/cases/unmatched_constraint/make_case.py constraints/func.sdc $(BUILD)/tests/unmatched_constraint.sdc
	! CHECK_STAGE=scan_stitch CHECK_SDC=$(BUILD)/tests/unmatched_constraint.sdc $(PNR) flow/check_design.tcl \
		> $(BUILD)/tests/unmatched_constraint.log 2>&1
	grep 'matches nothing' $(BUILD)/tests/unmatched_constraint.log
