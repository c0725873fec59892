# Hand-off views and reports of every revision

HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS ?= 3
# A, B and B1 of release 1.8 take their hand-off in build/run_ends (make
# handoff-run-ends); the top build holds A and B of release 1.7 only as
# revision C's start.
HANDOFF_REVISIONS ?= c c1 d e c2 d1 e1 f
HANDOFF_STEPPINGS = b1 c2 d1 e1
HANDOFF_METAL_STEPPINGS = c2 d1 e1
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_EXCERPTS ?= runs

# Inputs of each revision
# A layout stem names the flow's final views: .odb, .def, .gds, .v and
# _power.v. The sign-off run gives the extraction that it timed, the power
# table, and the slacks that the hand-off reports must give again.
HANDOFF_LAYOUT_a ?= $(BUILD)/final/$(DESIGN)
HANDOFF_LAYOUT_b ?= $(BUILD)/revision_b/final/$(DESIGN)
HANDOFF_EXTRA_SDC_a ?=
HANDOFF_EXTRA_SDC_b ?= constraints/revision_b.sdc
HANDOFF_CONFIG_a ?= signoff/$(DESIGN).toml
HANDOFF_CONFIG_b ?= signoff/$(DESIGN)_b.toml
HANDOFF_SIGNOFF_a ?= $(BUILD)/signoff/revision_a
HANDOFF_SIGNOFF_b ?= $(BUILD)/signoff/revision_b
HANDOFF_POWER_a ?= $(HANDOFF_SIGNOFF_a)/power/instances.tsv
HANDOFF_POWER_b ?= $(HANDOFF_SIGNOFF_b)/power/instances.tsv
HANDOFF_LAYOUT_c ?= $(BUILD)/revision_c/final/$(DESIGN)
HANDOFF_EXTRA_SDC_c ?= constraints/revision_b.sdc
HANDOFF_CONFIG_c ?= signoff/$(DESIGN)_c.toml
HANDOFF_SIGNOFF_c ?= $(BUILD)/signoff/revision_c
HANDOFF_POWER_c ?= $(HANDOFF_SIGNOFF_c)/power/instances.tsv
HANDOFF_LAYOUT_c1 ?= $(BUILD)/revision_c1/final/$(DESIGN)
HANDOFF_EXTRA_SDC_c1 ?= constraints/revision_b.sdc
HANDOFF_CONFIG_c1 ?= signoff/$(DESIGN)_c1.toml
HANDOFF_SIGNOFF_c1 ?= $(BUILD)/signoff/revision_c1
HANDOFF_POWER_c1 ?= $(HANDOFF_SIGNOFF_c1)/power/instances.tsv
HANDOFF_LAYOUT_d ?= $(BUILD)/revision_d/eco/final/$(DESIGN)
HANDOFF_EXTRA_SDC_d ?= constraints/revision_b.sdc
HANDOFF_CONFIG_d ?= signoff/$(DESIGN)_d.toml
HANDOFF_SIGNOFF_d ?= $(BUILD)/signoff/revision_d
HANDOFF_POWER_d ?= $(HANDOFF_SIGNOFF_d)/power/instances.tsv
HANDOFF_LAYOUT_e ?= $(BUILD)/revision_e/eco/final/$(DESIGN)
HANDOFF_EXTRA_SDC_e ?= constraints/revision_b.sdc
HANDOFF_CONFIG_e ?= signoff/$(DESIGN)_e.toml
HANDOFF_SIGNOFF_e ?= $(BUILD)/signoff/revision_e
HANDOFF_POWER_e ?= $(HANDOFF_SIGNOFF_e)/power/instances.tsv
HANDOFF_RUN_a ?= route-10
HANDOFF_RUN_b ?= eco-02
HANDOFF_RUN_c ?= revc-02
HANDOFF_RUN_c1 ?= revc1-01
HANDOFF_RUN_d ?= revd-02
HANDOFF_RUN_e ?= reve-02

# Revision F is laid out afresh in revision E's outline and pins, like a
# revision of its own, not a stepping.
HANDOFF_LAYOUT_f ?= $(BUILD)/revision_f/eco/final/$(DESIGN)
HANDOFF_EXTRA_SDC_f ?= constraints/revision_b.sdc
HANDOFF_CONFIG_f ?= signoff/$(DESIGN)_f.toml
HANDOFF_SIGNOFF_f ?= $(BUILD)/signoff/revision_f
HANDOFF_POWER_f ?= $(HANDOFF_SIGNOFF_f)/power/instances.tsv
HANDOFF_RUN_f ?= revf-05

# Steppings
# B1 is a functional ECO on revision B's routed database, and C2, D1 and E1
# are metal-only changes on revisions C1, D and E.
HANDOFF_LAYOUT_b1 ?= $(BUILD)/revision_b1/final/$(DESIGN)
HANDOFF_LAYOUT_c2 ?= $(BUILD)/revision_c2/final/$(DESIGN)
HANDOFF_LAYOUT_d1 ?= $(BUILD)/revision_d1/final/$(DESIGN)
HANDOFF_LAYOUT_e1 ?= $(BUILD)/revision_e1/final/$(DESIGN)
HANDOFF_EXTRA_SDC_b1 ?= constraints/revision_b.sdc
HANDOFF_EXTRA_SDC_c2 ?= constraints/revision_b.sdc
HANDOFF_EXTRA_SDC_d1 ?= constraints/revision_b.sdc
HANDOFF_EXTRA_SDC_e1 ?= constraints/revision_b.sdc
HANDOFF_CONFIG_b1 ?= signoff/$(DESIGN)_b1.toml
HANDOFF_CONFIG_c2 ?= signoff/$(DESIGN)_c2.toml
HANDOFF_CONFIG_d1 ?= signoff/$(DESIGN)_d1.toml
HANDOFF_CONFIG_e1 ?= signoff/$(DESIGN)_e1.toml
HANDOFF_SIGNOFF_b1 ?= $(BUILD)/signoff/revision_b1
HANDOFF_SIGNOFF_c2 ?= $(BUILD)/signoff/revision_c2
HANDOFF_SIGNOFF_d1 ?= $(BUILD)/signoff/revision_d1
HANDOFF_SIGNOFF_e1 ?= $(BUILD)/signoff/revision_e1
HANDOFF_POWER_b1 ?= $(HANDOFF_SIGNOFF_b1)/power/instances.tsv
HANDOFF_POWER_c2 ?= $(HANDOFF_SIGNOFF_c2)/power/instances.tsv
HANDOFF_POWER_d1 ?= $(HANDOFF_SIGNOFF_d1)/power/instances.tsv
HANDOFF_POWER_e1 ?= $(HANDOFF_SIGNOFF_e1)/power/instances.tsv
HANDOFF_RUN_b1 ?= revb1-01
HANDOFF_RUN_c2 ?= revc2-01
HANDOFF_RUN_d1 ?= revd1-01
HANDOFF_RUN_e1 ?= reve1-01

# Constraints read before each mode's own SDC
# Revision D's speed grade sets the core period that both modes' SDC files
# take. The clock report reads each mode's list from the flow settings, so D
# names its own settings file there.
HANDOFF_PRE_SDC_a ?=
HANDOFF_PRE_SDC_b ?=
HANDOFF_PRE_SDC_c ?=
HANDOFF_PRE_SDC_c1 ?=
HANDOFF_PRE_SDC_d ?= constraints/revision_d.sdc
HANDOFF_PRE_SDC_e ?=
HANDOFF_PRE_SDC_b1 ?=
HANDOFF_PRE_SDC_c2 ?=
HANDOFF_PRE_SDC_d1 ?= constraints/revision_d.sdc
HANDOFF_PRE_SDC_e1 ?=
HANDOFF_PRE_SDC_f ?=
HANDOFF_SETTINGS_d ?= flow/revision_d_settings.tcl
HANDOFF_SETTINGS_d1 ?= flow/revision_d_settings.tcl
handoff_mode_sdc = $(if $(HANDOFF_PRE_SDC_$(1)),$(HANDOFF_PRE_SDC_$(1)) )constraints/$(2).sdc $(HANDOFF_EXTRA_SDC_$(1))

# Revision C1's own reports: the change list that the spare list is checked
# against, and the mask list of the layout's own checks
HANDOFF_CHANGES_c1 ?= $(BUILD)/revision_c1/patch/changes.tsv
HANDOFF_MASK_LIST_c1 ?= $(dir $(HANDOFF_LAYOUT_c1))mask_list.txt

# The same for the metal-only steppings
# C2's layout still carries the nine spares that C1 wired in, so its spare
# list is checked against C1's change list followed by its own.
HANDOFF_CHANGES_c2 ?= $(HANDOFF_CHANGES_c1) $(BUILD)/revision_c2/patch/changes.tsv
HANDOFF_CHANGES_d1 ?= $(BUILD)/revision_d1/patch/changes.tsv
HANDOFF_CHANGES_e1 ?= $(BUILD)/revision_e1/patch/changes.tsv
HANDOFF_MASK_LIST_c2 ?= $(dir $(HANDOFF_LAYOUT_c2))mask_list.txt
HANDOFF_MASK_LIST_d1 ?= $(dir $(HANDOFF_LAYOUT_d1))mask_list.txt
HANDOFF_MASK_LIST_e1 ?= $(dir $(HANDOFF_LAYOUT_e1))mask_list.txt

# The released layouts: release 1.0's of revisions A and B, which no later
# release changes, release 1.1.1's of revision C (revc-02), and release 1.2's
# of revision C1 (revc1-01)
HANDOFF_RELEASE_DEF_a = 11f2deb3ce0bfab8f8d917b9387baac7b967a0f2d5fe3ba45c494bd99912d67a
HANDOFF_RELEASE_DEF_b = d4ada9eeffeb8ea2e1cc012e35cb0e686ccb1a5a5bcdc1a0e26e5d251c9fed50
HANDOFF_RELEASE_DEF_c = ea2bca7083a03546fd25216961d1b35025d6fd3c58009ad7b63276081ae33e81
HANDOFF_RELEASE_DEF_c1 = ed48aef0f5ab4bcff150162e382d4b1167ed947fa0c32929848e0549c39f1acc
# Revision D's layout of run revd-02, as its ECO stage wrote it. D is not
# released yet, so the value will be replaced by the released layout's then.
HANDOFF_RELEASE_DEF_d = 341e2fa21855a8cd5edc5d30221d96e08cca9f445c25ec4b15363ab7ee4a15f8
# Revision E's layout of run reve-02, as its ECO stage wrote it
HANDOFF_RELEASE_DEF_e = 14b80894826dd78c78f09f4cd0aee46eb6bd94d4512744775df5e70f6fe59a8d
# The steppings' layouts of runs revb1-01, revc2-01, revd1-01 and reve1-01, as
# their final steps wrote them. None is released yet.
HANDOFF_RELEASE_DEF_b1 = c486d519016a10dbdfde342976031b97ba0bb4d69aad934238ceaf0cab449780
HANDOFF_RELEASE_DEF_c2 = d167c3c1c45b92751baf36e022b3907c5501a125afd1dc8e703566b7b5db22cc
HANDOFF_RELEASE_DEF_d1 = 10d4ba6cdfbc3ad99b3d2f9bb8d1cbd4263dd64266434ccd2b1a83076d990e3b
HANDOFF_RELEASE_DEF_e1 = 8888e074edaf359360c55911f5798c17c9c3c8255d9f61bebfee5ed1dff4158f
# Revision F's layout of run revf-05, signed off in release 1.10
HANDOFF_RELEASE_DEF_f = ef4556a4c72ae44ad74a818abedba3fac214560f78c7143fa01b593ba2618f03

# Top grid assumed by the IR figures, and the sparser one of the margin estimate
HANDOFF_TOP_PITCH = 100
HANDOFF_WIDE_PITCH = 200

.PHONY: handoff $(HANDOFF_REVISIONS:%=handoff-%) handoff-excerpts handoff-excerpt-tests handoff-check-tests handoff-c1-tests \
	handoff-steppings-tests $(HANDOFF_METAL_STEPPINGS:%=handoff-%-tests) handoff-force
handoff-force:

handoff: $(HANDOFF_REVISIONS:%=handoff-%) handoff-run-ends

# Files that the final stage writes beside its DEF
$(addprefix $(BUILD)/final/$(DESIGN),.odb _power.v): $(BUILD)/final/$(DESIGN).def

# Views, copies and SDC: $(1) revision
define handoff_revision
HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF)/$(1)/$(DESIGN),.odb .def .gds .v _power.v .lef .scandef \
	$(HANDOFF_CORNERS:%=_%.spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))
HANDOFF_REPORTS_$(1) = $(addprefix $(HANDOFF)/$(1)/reports/,def_sha256.txt ir.txt clock_report.txt top_grid.txt \
	sdc_check.txt signoff_match.txt scan_chains.txt scan_check.txt scan_structure.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=timing_$(mode)_%.txt)))

handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_REPORTS_$(1)) $(HANDOFF)/$(1)/inputs.txt
	cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$(HANDOFF_VIEWS_$(1))) > SHA256SUMS
	@echo "handoff-$(1): views and reports in $(HANDOFF)/$(1)"

# Where the views come from
# The copies are made again whenever an input path, the layout or the sign-off
# run changes, because a copy from another layout can be newer than the files
# it stands for. A stepping's layout files are followed through this stamp
# alone and are never prerequisites, because their rules reach back through
# the start's layout to revision A's flow, which a hand-off must not start.
$(HANDOFF)/$(1)/work/sources.txt: handoff-force
	mkdir -p $$(@D)
	printf '%s\n' "layout $(HANDOFF_LAYOUT_$(1))" "power $(HANDOFF_POWER_$(1))" "sign-off $(HANDOFF_SIGNOFF_$(1))" \
		"configuration $(HANDOFF_CONFIG_$(1))" "constraints $(HANDOFF_EXTRA_SDC_$(1))" > $$@.next
	sha256sum $(if $(filter $(1),$(HANDOFF_STEPPINGS)),$(addprefix $(HANDOFF_LAYOUT_$(1)),.odb .def .gds .v _power.v),$(HANDOFF_LAYOUT_$(1)).def) \
		$(HANDOFF_SIGNOFF_$(1))/report.json >> $$@.next
	if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

$(addprefix $(HANDOFF)/$(1)/$(DESIGN),.odb .def .gds .v _power.v): $(HANDOFF)/$(1)/$(DESIGN)%: \
		$(if $(filter $(1),$(HANDOFF_STEPPINGS)),,$(HANDOFF_LAYOUT_$(1))%) $(HANDOFF)/$(1)/work/sources.txt
	mkdir -p $$(@D)/reports
	cp $(if $(filter $(1),$(HANDOFF_STEPPINGS)),$(HANDOFF_LAYOUT_$(1))$$*,$$<) $$@

# The extraction that sign-off timed, one file a corner
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_%.spef): $(HANDOFF)/$(1)/$(DESIGN)_%.spef: \
		$(HANDOFF_SIGNOFF_$(1))/parasitics/%.spef $(HANDOFF)/$(1)/work/sources.txt
	cp $$< $$@

# The released layout
$(HANDOFF)/$(1)/reports/def_sha256.txt: $(HANDOFF)/$(1)/$(DESIGN).def
	mkdir -p $$(@D)
	python3 scripts/handoff_def_check.py $$< --sha256 $(HANDOFF_RELEASE_DEF_$(1)) > $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	cat $$@

# Constraints that stand alone are checked against the project's
$(HANDOFF)/$(1)/reports/sdc_check.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(HANDOFF)/$(1)/work/project_$(mode)_$(corner).tsv $(HANDOFF)/$(1)/work/handoff_$(mode)_$(corner).tsv)) \
		scripts/port_slack_compare.py
	python3 scripts/port_slack_compare.py $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(mode)/$(corner)=$(HANDOFF)/$(1)/work/project_$(mode)_$(corner).tsv,$(HANDOFF)/$(1)/work/handoff_$(mode)_$(corner).tsv)) \
		> $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	cat $$@

# The hand-off timing reports give sign-off's slacks
$(HANDOFF)/$(1)/reports/signoff_match.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/reports/timing_$(mode)_%.txt)) \
		$(HANDOFF_SIGNOFF_$(1))/report.json scripts/handoff_signoff_match.py
	python3 scripts/handoff_signoff_match.py $(HANDOFF)/$(1)/reports --signoff $(HANDOFF_SIGNOFF_$(1))/report.json \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	cat $$@

$(HANDOFF)/$(1)/$(DESIGN).lef: $(HANDOFF)/$(1)/$(DESIGN).odb flow/handoff_abstract.tcl
	HANDOFF_LAYOUT=$$< HANDOFF_LEF=$$@ FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_abstract.tcl \
		> $(HANDOFF)/$(1)/work/abstract.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/work/abstract.log; exit 1; }

# The assumed top grid laid over the abstract
$(HANDOFF)/$(1)/reports/top_grid.txt: $(HANDOFF)/$(1)/$(DESIGN).lef flow/handoff_top_grid.tcl
	mkdir -p $$(@D)
	HANDOFF_LEF=$$< HANDOFF_TOP_DEF=$(HANDOFF)/$(1)/work/top.def HANDOFF_REPORT=$$@ FLOW_THREADS=$(HANDOFF_THREADS) \
		$(PNR) flow/handoff_top_grid.tcl > $(HANDOFF)/$(1)/work/top_grid.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/top_grid.log; rm -f $$@; exit 1; }
	cat $$@

$(HANDOFF)/$(1)/inputs.txt: $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF)/$(1)/work/power.tsv $(HANDOFF_CONFIG_$(1)) \
		$(HANDOFF_PRE_SDC_$(1)) $(HANDOFF_MODES:%=constraints/%.sdc) $(HANDOFF_EXTRA_SDC_$(1)) handoff-force
	{ echo "revision: $$(call uppercase,$(1))"; \
		echo "run: $(HANDOFF_RUN_$(1))"; \
		echo "layout: $(HANDOFF_LAYOUT_$(1))"; \
		echo "def sha256: $$$$(sha256sum < $(HANDOFF)/$(1)/$(DESIGN).def | cut -d' ' -f1)"; \
		echo "sign-off run: $(HANDOFF_SIGNOFF_$(1))"; \
		echo "power table: $(HANDOFF_POWER_$(1))"; \
		echo "feed points: $(HANDOFF_CONFIG_$(1))"; \
		echo "constraints added to each mode: $$(or $(HANDOFF_EXTRA_SDC_$(1)),none)";$(if $(HANDOFF_PRE_SDC_$(1)), \
			echo "constraints read before each mode: $(HANDOFF_PRE_SDC_$(1))";) \
		for corner in $(HANDOFF_CORNERS); do \
			echo "spef $$$$corner: $(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$corner.spef, sign-off's extraction"; done; \
		echo; sha256sum $$(filter-out $(HANDOFF)/% handoff-force,$$^) $(HANDOFF)/$(1)/work/power.tsv; } > $$@

# The sign-off run's power table, kept beside the IR report that used it
$(HANDOFF)/$(1)/work/power.tsv: $(HANDOFF_POWER_$(1)) $(HANDOFF)/$(1)/work/sources.txt
	cp $$< $$@
endef

uppercase = $(subst a,A,$(subst b,B,$(subst c,C,$(subst d,D,$(subst e,E,$(subst f,F,$(1)))))))

# One mode at one corner: $(1) revision, $(2) mode, $(3) corner
# The project's constraints are read first, in a session that also gives the
# clock edges of their port budgets. The hand-off constraints are written
# from them with those edges resolved, checked to name the reference pins that
# the sign-off run resolved, and timed again in a session of their own for the
# port-group check and the timing report. These sessions run in OpenROAD, as
# sign-off's do: the router's session resolves other reference pins, which
# moves output slacks by up to 0.13 ns through the common clock path.
HANDOFF_TIMER = $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit
define handoff_mode_corner
HANDOFF_SESSION_$(1)_$(3) = HANDOFF_DEF=$(HANDOFF)/$(1)/$(DESIGN).def HANDOFF_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$(3).spef \
	HANDOFF_CORNER=$(3) FLOW_THREADS=$(HANDOFF_THREADS)
HANDOFF_SIGNOFF_SDC_$(1)_$(2)_$(3) = $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(3)/effective.sdc

$(HANDOFF)/$(1)/work/project_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF)/$(1)/$(DESIGN)_$(3).spef \
		$(call handoff_mode_sdc,$(1),$(2)) flow/handoff_port_slack.tcl flow/handoff_corner.tcl
	$$(HANDOFF_SESSION_$(1)_$(3)) HANDOFF_SDC="$(call handoff_mode_sdc,$(1),$(2))" HANDOFF_PORT_SLACK=$$@ \
		$(HANDOFF_TIMER) flow/handoff_port_slack.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/work/project_$(2)_$(3).tsv $(call handoff_mode_sdc,$(1),$(2)) \
		$$(HANDOFF_SIGNOFF_SDC_$(1)_$(2)_$(3)) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py $(call handoff_mode_sdc,$(1),$(2)) --edges $$< \
		--signoff-sdc $$(HANDOFF_SIGNOFF_SDC_$(1)_$(2)_$(3)) \
		--title "Revision $(call uppercase,$(1)), $(2) mode at $(3)" > $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@

$(HANDOFF)/$(1)/work/handoff_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).sdc flow/handoff_port_slack.tcl
	$$(HANDOFF_SESSION_$(1)_$(3)) HANDOFF_SDC=$$< HANDOFF_PORT_SLACK=$$@ \
		$(HANDOFF_TIMER) flow/handoff_port_slack.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/reports/timing_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).sdc flow/handoff_timing.tcl flow/handoff_corner.tcl
	mkdir -p $$(@D)
	$$(HANDOFF_SESSION_$(1)_$(3)) HANDOFF_SDC=$$< HANDOFF_REPORT=$$@ \
		$(HANDOFF_TIMER) flow/handoff_timing.tcl > $(HANDOFF)/$(1)/work/timing_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/timing_$(2)_$(3).log; rm -f $$@; exit 1; }
endef

# Static IR drop of both rails: $(1) revision
# The first analysis takes the feed points of the sign-off configuration. The
# second halves the top grid, with TopMetal2 straps at twice the pitch, and
# gives the margin as an estimate.
define handoff_ir
$(HANDOFF)/$(1)/reports/ir.txt: $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF)/$(1)/work/power.tsv $(HANDOFF_CONFIG_$(1)) \
		flow/handoff_ir.tcl scripts/handoff_sources.py scripts/handoff_ir.py scripts/power_sources.py
	rm -rf $(HANDOFF)/$(1)/work/ir
	mkdir -p $(HANDOFF)/$(1)/work/ir/signoff $(HANDOFF)/$(1)/work/ir/wide $$(@D)
	python3 scripts/handoff_sources.py $(HANDOFF_CONFIG_$(1)) --volts VDD=1.2 --volts VSS=0 \
		--out $(HANDOFF)/$(1)/work/ir/signoff > $(HANDOFF)/$(1)/work/ir/signoff/points.txt
	python3 scripts/power_sources.py $(HANDOFF)/$(1)/$(DESIGN).def --pitch $(HANDOFF_WIDE_PITCH) \
		> $(HANDOFF)/$(1)/work/ir/wide/sources.toml
	python3 scripts/handoff_sources.py $(HANDOFF)/$(1)/work/ir/wide/sources.toml --volts VDD=1.2 --volts VSS=0 \
		--out $(HANDOFF)/$(1)/work/ir/wide > $(HANDOFF)/$(1)/work/ir/wide/points.txt
	HANDOFF_DEF=$(HANDOFF)/$(1)/$(DESIGN).def HANDOFF_POWER=$(HANDOFF)/$(1)/work/power.tsv \
		HANDOFF_SOURCES="$(HANDOFF)/$(1)/work/ir/signoff $(HANDOFF)/$(1)/work/ir/wide" \
		$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_ir.tcl \
		> $(HANDOFF)/$(1)/work/ir/ir.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/work/ir/ir.log; exit 1; }
	python3 scripts/handoff_ir.py --log $(HANDOFF)/$(1)/work/ir/ir.log --power $(HANDOFF)/$(1)/work/power.tsv \
		--feed "$(HANDOFF)/$(1)/work/ir/signoff=sign-off [power] sources, TopMetal2 every $(HANDOFF_TOP_PITCH) um" \
		--feed "$(HANDOFF)/$(1)/work/ir/wide=TopMetal2 every $(HANDOFF_WIDE_PITCH) um (estimate)" \
		> $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	cat $$@
endef

# Insertion delay and skew at every corner: $(1) revision
# The clock report runs on the sign-off run's parasitics, one session a
# corner and mode.
define handoff_clock
$(HANDOFF)/$(1)/reports/clock_report.txt: $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF_PRE_SDC_$(1)) $(HANDOFF_EXTRA_SDC_$(1)) \
		$(HANDOFF_SETTINGS_$(1)) $(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF_$(1))/parasitics/%.spef)
ifneq ($(and $(wildcard flow/clock_corners.tcl),$(filter %flow/signoff_reports.mk,$(MAKEFILE_LIST))),)
	$(MAKE) --no-print-directory clock-corners LAYOUT=$(HANDOFF)/$(1)/$(DESIGN) SIGNOFF_OUT=$(HANDOFF_SIGNOFF_$(1)) \
		EXTRA_SDC="$(HANDOFF_EXTRA_SDC_$(1))" REPORT_DIR=$(HANDOFF)/$(1)/reports/clock REPORT_THREADS=$(HANDOFF_THREADS)$(if \
		$(HANDOFF_SETTINGS_$(1)), FLOW_REVISION_SETTINGS=$(HANDOFF_SETTINGS_$(1)))
	cp $(HANDOFF)/$(1)/reports/clock/clock_report.txt $$@
else
	@echo "handoff: FAIL, no clock report at the three corners, because flow/clock_corners.tcl or make clock-corners is missing"
	@exit 1
endif
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_ir,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_clock,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_mode_corner,$(revision),$(mode),$(corner))))))

# Spare cells of revisions C, D, E and F, by cluster and one by one with their places
handoff-c handoff-d handoff-e handoff-f: handoff-%: $(HANDOFF)/%/reports/spares.txt
$(HANDOFF)/c/reports/spares.txt $(HANDOFF)/d/reports/spares.txt $(HANDOFF)/e/reports/spares.txt \
		$(HANDOFF)/f/reports/spares.txt: $(HANDOFF)/%/reports/spares.txt: \
		$(HANDOFF)/%/$(DESIGN).def \
		scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	head -3 $@

# Revision C1's spare cells, each marked used or left, and its mask list
# The spare list fails where the DEF's connections and the change list
# disagree. A mask list older than the GDS was made from another layout, and
# one that did not pass names a base layer, so either stops the copy.
handoff-c1: $(HANDOFF)/c1/reports/spares.txt $(HANDOFF)/c1/reports/mask_list.txt
$(HANDOFF)/c1/reports/spares.txt: $(HANDOFF)/c1/$(DESIGN).def $(HANDOFF_CHANGES_c1) scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< --changes $(HANDOFF_CHANGES_c1) > $@.next || { grep FAIL $@.next; exit 1; }
	mv $@.next $@
	sed -n '3,4p;$$p' $@

handoff_mask_list = test $(1) -nt $(2) || { echo "handoff: FAIL, $(1) is older than $(2)"; exit 1; }; \
	tail -1 $(1) | grep -qx 'mask_list: passed' || { echo "handoff: FAIL, $(1) does not end in a pass"; exit 1; }; \
	cp $(1) $(3)
$(HANDOFF)/c1/reports/mask_list.txt: $(HANDOFF_MASK_LIST_c1) $(HANDOFF)/c1/$(DESIGN).gds
	mkdir -p $(@D)
	$(call handoff_mask_list,$<,$(HANDOFF_LAYOUT_c1).gds,$@)
	tail -2 $@

# Spare and mask lists of a metal-only stepping, as revision C1's: $(1) stepping
# The change lists are joined under one header for the spare list.
define handoff_metal_only
handoff-$(1): $(HANDOFF)/$(1)/reports/spares.txt $(HANDOFF)/$(1)/reports/mask_list.txt

$(HANDOFF)/$(1)/work/changes.tsv: $(HANDOFF_CHANGES_$(1))
	mkdir -p $$(@D)
	awk -F'\t' 'FNR == 1 && $$$$1 $$$$2 $$$$3 $$$$4 != "changenetinstancepin" { print FILENAME " does not begin with change, net, instance and pin"; exit 1 } \
		NR == 1 || FNR > 1' $(HANDOFF_CHANGES_$(1)) > $$@.next || { cat $$@.next; rm $$@.next; exit 1; }
	mv $$@.next $$@

$(HANDOFF)/$(1)/reports/spares.txt: $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF)/$(1)/work/changes.tsv scripts/spare_list.py
	mkdir -p $$(@D)
	python3 scripts/spare_list.py $$< --changes $(HANDOFF)/$(1)/work/changes.tsv > $$@.next || { grep FAIL $$@.next; exit 1; }
	mv $$@.next $$@
	sed -n '3,4p;$$$$p' $$@

$(HANDOFF)/$(1)/reports/mask_list.txt: $(HANDOFF_MASK_LIST_$(1)) $(HANDOFF)/$(1)/$(DESIGN).gds
	mkdir -p $$(@D)
	$(call handoff_mask_list,$$<,$(HANDOFF_LAYOUT_$(1)).gds,$$@)
	tail -2 $$@
endef

$(foreach stepping,$(HANDOFF_METAL_STEPPINGS),$(eval $(call handoff_metal_only,$(stepping))))

# Missing sign-off outputs fail with their name
$(sort $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_POWER_$(revision)) $(HANDOFF_SIGNOFF_$(revision))/report.json \
		$(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF_$(revision))/parasitics/%.spef) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF_$(revision))/timing/$(mode)/%/effective.sdc)))):
	@echo "handoff: FAIL, $@ is missing: run the sign-off command on that layout first"
	@exit 1

# Record excerpts
# Revision C1's record is a written document, not cut from logs, since it also gives the spare and
# mask lists, so the cutter leaves it out, and so are those of the metal-only steppings and of
# revision F, whose record also gives its port arcs against revision E's views.
handoff-excerpts:
	for revision in $(filter-out c1 f $(HANDOFF_METAL_STEPPINGS),$(HANDOFF_REVISIONS)); do \
		python3 scripts/handoff_excerpts.py $(HANDOFF)/$$revision --out $(HANDOFF_EXCERPTS)/handoff-$$revision.rst || exit 1; \
	done

# The excerpt cutter seen to fail on a report without its summary
HANDOFF_TESTS = $(BUILD)/tests/handoff
handoff-excerpt-tests: handoff-a
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)
	cp -r $(HANDOFF)/a/inputs.txt $(HANDOFF)/a/reports $(HANDOFF_TESTS)/
	sed -i '/^worst slack min/d' $(HANDOFF_TESTS)/reports/timing_shift_fast_1p32V_m40C.txt
	! python3 scripts/handoff_excerpts.py $(HANDOFF_TESTS) --out $(HANDOFF_TESTS)/excerpt.rst > $(HANDOFF_TESTS)/excerpt.log
	grep 'FAIL, .*timing_shift_fast_1p32V_m40C.txt has no "worst slack min" line' $(HANDOFF_TESTS)/excerpt.log

# The hand-off checks seen to fail: a DEF with one byte changed, a port budget
# moved by 0.1 ns, budgets counted from another register, a core period and a
# scan budget that the constraints cannot be resolved from, and a timing
# report 2 ps off sign-off
handoff-check-tests: handoff-a
	rm -rf $(HANDOFF_TESTS)/checks
	mkdir -p $(HANDOFF_TESTS)/checks/reports
	sed '1s/$$/ /' $(HANDOFF)/a/$(DESIGN).def > $(HANDOFF_TESTS)/checks/changed.def
	! python3 scripts/handoff_def_check.py $(HANDOFF_TESTS)/checks/changed.def --sha256 $(HANDOFF_RELEASE_DEF_a) \
		> $(HANDOFF_TESTS)/checks/def.log
	grep 'FAIL, the DEF differs from the released layout' $(HANDOFF_TESTS)/checks/def.log
	python3 tests/cases/budget_moved/make_case.py $(HANDOFF)/a/$(DESIGN)_func_slow_1p08V_125C.sdc \
		$(HANDOFF_TESTS)/checks/budget_moved.sdc
	$(HANDOFF_SESSION_a_slow_1p08V_125C) HANDOFF_SDC=$(HANDOFF_TESTS)/checks/budget_moved.sdc \
		HANDOFF_PORT_SLACK=$(HANDOFF_TESTS)/checks/budget_moved.tsv $(HANDOFF_TIMER) flow/handoff_port_slack.tcl \
		> $(HANDOFF_TESTS)/checks/budget_moved.log 2>&1
	! python3 scripts/port_slack_compare.py \
		func/slow_1p08V_125C=$(HANDOFF)/a/work/project_func_slow_1p08V_125C.tsv,$(HANDOFF_TESTS)/checks/budget_moved.tsv \
		> $(HANDOFF_TESTS)/checks/budget_compare.log
	grep 'FAIL func/slow_1p08V_125C: pix_ready (input) setup' $(HANDOFF_TESTS)/checks/budget_compare.log
	python3 tests/cases/reference_moved/make_case.py $(HANDOFF)/a/work/project_func_slow_1p08V_125C.tsv \
		$(HANDOFF_TESTS)/checks/reference_moved.tsv 'u_core_reset.stage_second$$_DFF_PN0_/CLK'
	! python3 scripts/handoff_sdc.py constraints/func.sdc --edges $(HANDOFF_TESTS)/checks/reference_moved.tsv \
		--signoff-sdc $(HANDOFF_SIGNOFF_SDC_a_func_slow_1p08V_125C) --title test > $(HANDOFF_TESTS)/checks/reference_moved.log
	grep 'FAIL, core_edge: the sign-off run counted clk_core budgets from' $(HANDOFF_TESTS)/checks/reference_moved.log
	python3 tests/cases/period_unresolved/make_case.py period constraints/revision_d.sdc $(HANDOFF_TESTS)/checks/period.sdc
	! python3 scripts/handoff_sdc.py $(HANDOFF_TESTS)/checks/period.sdc constraints/func.sdc \
		--edges $(HANDOFF)/a/work/project_func_slow_1p08V_125C.tsv --title test > $(HANDOFF_TESTS)/checks/period.log
	grep 'FAIL, .*period.sdc: the core period is set to .*, which is not a plain number' $(HANDOFF_TESTS)/checks/period.log
	python3 tests/cases/period_unresolved/make_case.py budget constraints/func.sdc $(HANDOFF_TESTS)/checks/budget.sdc
	! python3 scripts/handoff_sdc.py $(HANDOFF_TESTS)/checks/budget.sdc \
		--edges $(HANDOFF)/a/work/project_func_slow_1p08V_125C.tsv --title test > $(HANDOFF_TESTS)/checks/budget.log
	grep 'FAIL, "core_scan_budget" is still in the resolved constraints' $(HANDOFF_TESTS)/checks/budget.log
	cp $(HANDOFF)/a/reports/timing_*.txt $(HANDOFF_TESTS)/checks/reports/
	python3 tests/cases/slack_shifted/make_case.py $(HANDOFF_TESTS)/checks/reports/timing_func_fast_1p32V_m40C.txt
	! python3 scripts/handoff_signoff_match.py $(HANDOFF_TESTS)/checks/reports --signoff $(HANDOFF_SIGNOFF_a)/report.json \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $(HANDOFF_TESTS)/checks/match.log
	grep 'func   fast_1p32V_m40C   min .*FAIL' $(HANDOFF_TESTS)/checks/match.log
	@echo "handoff-check-tests: the DEF, constraint and sign-off checks each failed on their bad input"

# Revision C1's spare list seen to fail on a change list without one of the
# used spares, and the mask list copy on a failed list and on a stale one
HANDOFF_C1_TESTS = $(BUILD)/tests/handoff_c1
handoff-c1-tests: $(HANDOFF)/c1/reports/spares.txt $(HANDOFF)/c1/reports/mask_list.txt
	rm -rf $(HANDOFF_C1_TESTS)
	mkdir -p $(HANDOFF_C1_TESTS)
	python3 tests/cases/spare_unlisted/make_case.py $(HANDOFF_CHANGES_c1) $(HANDOFF_C1_TESTS)/unlisted.tsv \
		spare_expander_1_inv_1_0
	! python3 scripts/spare_list.py $(HANDOFF)/c1/$(DESIGN).def --changes $(HANDOFF_C1_TESTS)/unlisted.tsv \
		> $(HANDOFF_C1_TESTS)/unlisted.log
	grep 'FAIL, spare_expander_1_inv_1_0/Y is on eco_c1_flag_1 in the DEF, and the change list does not put it there' \
		$(HANDOFF_C1_TESTS)/unlisted.log
	{ sed '$$d' $(HANDOFF_MASK_LIST_c1); echo 'FAIL: base layer Activ.drawing (1/0, base, front end) differs'; \
		echo 'mask_list: FAIL'; } > $(HANDOFF_C1_TESTS)/failed_mask_list.txt
	! ( $(call handoff_mask_list,$(HANDOFF_C1_TESTS)/failed_mask_list.txt,$(HANDOFF_LAYOUT_c1).gds,$(HANDOFF_C1_TESTS)/copy.txt) ) \
		> $(HANDOFF_C1_TESTS)/failed_mask_list.log
	grep 'FAIL, .*failed_mask_list.txt does not end in a pass' $(HANDOFF_C1_TESTS)/failed_mask_list.log
	cp $(HANDOFF_MASK_LIST_c1) $(HANDOFF_C1_TESTS)/stale_mask_list.txt
	touch -r $(HANDOFF_LAYOUT_c1).gds -d '-1 hour' $(HANDOFF_C1_TESTS)/stale_mask_list.txt
	! ( $(call handoff_mask_list,$(HANDOFF_C1_TESTS)/stale_mask_list.txt,$(HANDOFF_LAYOUT_c1).gds,$(HANDOFF_C1_TESTS)/copy.txt) ) \
		> $(HANDOFF_C1_TESTS)/stale_mask_list.log
	grep 'FAIL, .*stale_mask_list.txt is older than .*$(DESIGN).gds' $(HANDOFF_C1_TESTS)/stale_mask_list.log
	test ! -e $(HANDOFF_C1_TESTS)/copy.txt
	@echo "handoff-c1-tests: the spare list and the mask list copy each failed on their bad inputs"

# The metal-only steppings' spare and mask lists seen to fail as revision C1's:
# a change list without the spare flop that became request_synced, a failed
# mask list and a stale one. C2's list is also tried with its own change list
# alone, which lacks the spares that C1 wired in. The scan check's case is in
# flow/handoff_scan.mk.
HANDOFF_TEST_SPARE_c2 = spare_registers_sdfrbpq_1_1
HANDOFF_TEST_SPARE_d1 = spare_registers_sdfrbpq_1_0
HANDOFF_TEST_SPARE_e1 = spare_editor_3_sdfrbpq_1_1
handoff-steppings-tests: $(HANDOFF_METAL_STEPPINGS:%=handoff-%-tests) handoff-scan-unchained-tests

handoff_own_changes_case = ! python3 scripts/spare_list.py $(HANDOFF)/$(1)/$(DESIGN).def --changes \
	$(lastword $(HANDOFF_CHANGES_$(1))) > $(BUILD)/tests/handoff_$(1)/own_changes.log && \
	grep 'FAIL, spare_.* is on .* in the DEF, and the change list does not put it there' $(BUILD)/tests/handoff_$(1)/own_changes.log

define handoff_stepping_tests
HANDOFF_TESTS_$(1) = $(BUILD)/tests/handoff_$(1)
handoff-$(1)-tests: $(HANDOFF)/$(1)/reports/spares.txt $(HANDOFF)/$(1)/reports/mask_list.txt
	rm -rf $$(HANDOFF_TESTS_$(1))
	mkdir -p $$(HANDOFF_TESTS_$(1))
	python3 tests/cases/spare_unlisted/make_case.py $(HANDOFF)/$(1)/work/changes.tsv $$(HANDOFF_TESTS_$(1))/unlisted.tsv \
		$(HANDOFF_TEST_SPARE_$(1))
	! python3 scripts/spare_list.py $(HANDOFF)/$(1)/$(DESIGN).def --changes $$(HANDOFF_TESTS_$(1))/unlisted.tsv \
		> $$(HANDOFF_TESTS_$(1))/unlisted.log
	grep 'FAIL, $(HANDOFF_TEST_SPARE_$(1))/Q is on .* in the DEF, and the change list does not put it there' \
		$$(HANDOFF_TESTS_$(1))/unlisted.log
	$(if $(word 2,$(HANDOFF_CHANGES_$(1))),$(call handoff_own_changes_case,$(1)))
	{ sed '$$$$d' $(HANDOFF_MASK_LIST_$(1)); echo 'FAIL: base layer Activ.drawing (1/0, base, front end) differs'; \
		echo 'mask_list: FAIL'; } > $$(HANDOFF_TESTS_$(1))/failed_mask_list.txt
	! ( $(call handoff_mask_list,$$(HANDOFF_TESTS_$(1))/failed_mask_list.txt,$(HANDOFF_LAYOUT_$(1)).gds,$$(HANDOFF_TESTS_$(1))/copy.txt) ) \
		> $$(HANDOFF_TESTS_$(1))/failed_mask_list.log
	grep 'FAIL, .*failed_mask_list.txt does not end in a pass' $$(HANDOFF_TESTS_$(1))/failed_mask_list.log
	cp $(HANDOFF_MASK_LIST_$(1)) $$(HANDOFF_TESTS_$(1))/stale_mask_list.txt
	touch -r $(HANDOFF_LAYOUT_$(1)).gds -d '-1 hour' $$(HANDOFF_TESTS_$(1))/stale_mask_list.txt
	! ( $(call handoff_mask_list,$$(HANDOFF_TESTS_$(1))/stale_mask_list.txt,$(HANDOFF_LAYOUT_$(1)).gds,$$(HANDOFF_TESTS_$(1))/copy.txt) ) \
		> $$(HANDOFF_TESTS_$(1))/stale_mask_list.log
	grep 'FAIL, .*stale_mask_list.txt is older than .*$(DESIGN).gds' $$(HANDOFF_TESTS_$(1))/stale_mask_list.log
	test ! -e $$(HANDOFF_TESTS_$(1))/copy.txt
	@echo "handoff-$(1)-tests: the spare list and the mask list copy each failed on their bad inputs"
endef

$(foreach stepping,$(HANDOFF_METAL_STEPPINGS),$(eval $(call handoff_stepping_tests,$(stepping))))
