# Liberty views of the block per mode and corner, checked against flat timing

HANDOFF_VIEW_TOP = $(DESIGN)_stub
HANDOFF_VIEW_TOLERANCE_PS = 10
HANDOFF_VIEW_CAUSES = flow/handoff_view_causes.tsv
# F's list adds its unused inputs, whose first cells over the pins drive nothing
HANDOFF_VIEW_CAUSES_f = flow/handoff_view_causes_f.tsv
view_causes = $(or $(HANDOFF_VIEW_CAUSES_$(1)),$(HANDOFF_VIEW_CAUSES))
HANDOFF_VIEW_SCRIPTS = flow/handoff_corner.tcl flow/settings.tcl flow/route_settings.tcl
HANDOFF_VIEW_REPORTS = flow/handoff_view_slack.tcl $(HANDOFF_VIEW_SCRIPTS)

# Inputs of each revision
# The hand-off's own copies serve by default. HANDOFF_VIEW_SOURCE=signoff
# takes the routed DEF, sign-off's parasitics and the project SDC instead,
# with a LEF abstract written from that DEF, until those copies exist. They
# are then followed by their content alone, so that no layout stage is made
# again from here.
HANDOFF_VIEW_SOURCE ?= handoff
ifeq ($(HANDOFF_VIEW_SOURCE),signoff)
view_def = $(HANDOFF_LAYOUT_$(1)).def
view_spef = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(2).spef
view_sdc = $(call handoff_mode_sdc,$(1),$(2))
view_lef = $(HANDOFF)/$(1)/work/views/$(DESIGN).lef
view_made =
else
view_def = $(HANDOFF)/$(1)/$(DESIGN).def
view_spef = $(HANDOFF)/$(1)/$(DESIGN)_$(2).spef
view_sdc = $(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).sdc
view_lef = $(HANDOFF)/$(1)/$(DESIGN).lef
view_made = $(1)
endif
view_inputs = $(call view_def,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call view_spef,$(1),$(corner)) \
	$(foreach mode,$(HANDOFF_MODES),$(call view_sdc,$(1),$(mode),$(corner))))

.PHONY: handoff-views $(HANDOFF_REVISIONS:%=handoff-views-%) handoff-view-tests handoff-view-contents \
	handoff-view-constraint-tests
handoff-views: $(HANDOFF_REVISIONS:%=handoff-views-%)

# Stub top and the comparison of one revision: $(1) revision
define handoff_views
handoff-views-$(1): $(HANDOFF)/$(1)/reports/view_check.txt

# The views and their check join the revision's hand-off
HANDOFF_VIEWS_$(1) += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_$(mode)_%.lib))
HANDOFF_REPORTS_$(1) += $(HANDOFF)/$(1)/reports/view_check.txt
handoff-$(1): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_$(mode)_%.lib)) \
	$(HANDOFF)/$(1)/reports/view_check.txt

$(HANDOFF)/$(1)/work/views/inputs.sha: handoff-force $(if $(call view_made,$(1)),$(sort $(call view_inputs,$(1))))
	mkdir -p $$(@D)
	sha256sum $(sort $(call view_inputs,$(1))) > $$@.next || { echo "handoff-views: FAIL, an input of revision $(1) is missing"; exit 1; }
	if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

$(HANDOFF)/$(1)/work/views/$(DESIGN).lef: $(HANDOFF)/$(1)/work/views/inputs.sha flow/handoff_view_lef.tcl flow/settings.tcl
	HANDOFF_DEF=$(call view_def,$(1)) HANDOFF_LEF=$$@ FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_view_lef.tcl \
		> $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/work/views/stub.v: $(call view_lef,$(1)) scripts/handoff_view_top.py
	mkdir -p $$(@D)
	python3 scripts/handoff_view_top.py stub --lef $$< --block $(DESIGN) --top $(HANDOFF_VIEW_TOP) --out $$@

$(HANDOFF)/$(1)/reports/view_check.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/work/views/$(mode)_%/top.tsv)) \
		$(call view_causes,$(1)) scripts/handoff_view_check.py
	mkdir -p $$(@D)
	python3 scripts/handoff_view_check.py --work $(HANDOFF)/$(1)/work/views --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --causes $(call view_causes,$(1)) --tolerance-ps $(HANDOFF_VIEW_TOLERANCE_PS) \
		--revision $(call uppercase,$(1)) --run $(HANDOFF_RUN_$(1)) --def $(call view_def,$(1)) --out $$@.next \
		|| { echo "handoff-views: FAIL, see $$@.next"; exit 1; }
	mv $$@.next $$@
endef

# View, flat timing and stub top of one mode at one corner: $(1) revision, $(2) mode, $(3) corner
# The view is written without the SDC's port drivers, because the top sets its
# own.
define handoff_view
HANDOFF_VIEW_CASE_$(1)_$(2)_$(3) = $(HANDOFF)/$(1)/work/views/$(2)_$(3)

$(HANDOFF)/$(1)/work/views/$(2)_$(3)/model.sdc: $(HANDOFF)/$(1)/work/views/inputs.sha
	mkdir -p $$(@D)
	! grep -n 'set_driving_cell.*\\$$$$' $(call view_sdc,$(1),$(2),$(3))
	{ echo "# $(2) mode without port drivers, for the view: $(call view_sdc,$(1),$(2),$(3))"; \
		grep -hv set_driving_cell $(call view_sdc,$(1),$(2),$(3)); } > $$@

$(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).lib: $(HANDOFF)/$(1)/work/views/$(2)_$(3)/model.sdc flow/handoff_view.tcl \
		$(HANDOFF_VIEW_SCRIPTS)
	HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_DEF=$(call view_def,$(1)) HANDOFF_SPEF=$(call view_spef,$(1),$(3)) \
		HANDOFF_SDC=$$< HANDOFF_LIBERTY=$$@ FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_view.tcl \
		> $$(<D)/view.log 2>&1 || { tail -20 $$(<D)/view.log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/work/views/$(2)_$(3)/flat.tsv: $(HANDOFF)/$(1)/work/views/inputs.sha flow/handoff_view_flat.tcl \
		$(HANDOFF_VIEW_REPORTS)
	mkdir -p $$(@D)
	HANDOFF_CORNER=$(3) HANDOFF_DEF=$(call view_def,$(1)) HANDOFF_SPEF=$(call view_spef,$(1),$(3)) \
		HANDOFF_SDC="$(call view_sdc,$(1),$(2),$(3))" HANDOFF_VIEW_SLACK=$$@.next \
		HANDOFF_VIEW_FLAT_SDC=$$(@D)/flat.sdc HANDOFF_VIEW_ARRIVALS=$$(@D)/arrivals.tsv \
		HANDOFF_VIEW_REACH=$$(@D)/reach.tsv HANDOFF_VIEW_REACH_PORTS=pix_ready \
		FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_view_flat.tcl \
		> $$(@D)/flat.log 2>&1 || { tail -20 $$(@D)/flat.log; exit 1; }
	mv $$@.next $$@

$(HANDOFF)/$(1)/work/views/$(2)_$(3)/top.sdc: $(HANDOFF)/$(1)/work/views/$(2)_$(3)/flat.tsv scripts/handoff_view_top.py
	python3 scripts/handoff_view_top.py sdc --flat-sdc $$(@D)/flat.sdc --arrivals $$(@D)/arrivals.tsv --out $$@

$(HANDOFF)/$(1)/work/views/$(2)_$(3)/top.tsv: $(HANDOFF)/$(1)/$(DESIGN)_$(2)_$(3).lib $(HANDOFF)/$(1)/work/views/stub.v \
		$(HANDOFF)/$(1)/work/views/$(2)_$(3)/top.sdc $(call view_lef,$(1)) flow/handoff_view_top.tcl $(HANDOFF_VIEW_REPORTS)
	HANDOFF_CORNER=$(3) HANDOFF_VIEW_LEF=$(call view_lef,$(1)) HANDOFF_VIEW_LIBERTY=$$< \
		HANDOFF_VIEW_STUB=$(HANDOFF)/$(1)/work/views/stub.v HANDOFF_VIEW_TOP=$(HANDOFF_VIEW_TOP) \
		HANDOFF_VIEW_TOP_SDC=$$(@D)/top.sdc HANDOFF_VIEW_SLACK=$$@.next FLOW_THREADS=$(HANDOFF_THREADS) \
		$(PNR) flow/handoff_view_top.tcl > $$(@D)/top.log 2>&1 || { tail -20 $$(@D)/top.log; exit 1; }
	mv $$@.next $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_view,$(revision),$(mode),$(corner))))))

# Views of revisions D and D1 against their sign-off runs
# Their core period comes from a file read before the functional SDC, so
# their views are also held to the sign-off run's clocks and constraints, and
# the minimum period of each view to its clock's period.
HANDOFF_VIEW_CONSTRAINT_REVISIONS = $(foreach revision,$(HANDOFF_REVISIONS),$(if $(HANDOFF_PRE_SDC_$(revision)),$(revision)))
handoff_view_constraints = python3 scripts/handoff_view_constraints.py \
	--signoff '$(HANDOFF_SIGNOFF_$(1))/timing/{mode}/{corner}/effective.sdc' --liberty '$(HANDOFF)/$(1)/$(DESIGN)_{mode}_{corner}.lib'
HANDOFF_VIEW_CONSTRAINTS = $(call handoff_view_constraints,d)
HANDOFF_VIEW_CONSTRAINT_TESTS = $(BUILD)/tests/handoff_view_constraints

define handoff_view_constraint_check
handoff-$(1): $(HANDOFF)/$(1)/reports/view_constraints.txt
$(HANDOFF)/$(1)/reports/view_constraints.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(HANDOFF)/$(1)/$(DESIGN)_$(mode)_$(corner).lib $(HANDOFF)/$(1)/work/views/$(mode)_$(corner)/flat.tsv \
		$(HANDOFF_SIGNOFF_$(1))/timing/$(mode)/$(corner)/effective.sdc)) scripts/handoff_view_constraints.py
	mkdir -p $$(@D)
	$(call handoff_view_constraints,$(1)) --work $(HANDOFF)/$(1)/work/views --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--title "Revision $(call uppercase,$(1))'s Liberty views against sign-off run $(HANDOFF_RUN_$(1))" > $$@.next || { cat $$@.next; exit 1; }
	mv $$@.next $$@
	cat $$@
endef

$(foreach revision,$(HANDOFF_VIEW_CONSTRAINT_REVISIONS),$(eval $(call handoff_view_constraint_check,$(revision))))

# The same check seen to fail on the functional view's SDC files at 7.0 ns
handoff-view-constraint-tests: $(HANDOFF)/d/reports/view_constraints.txt
	rm -rf $(HANDOFF_VIEW_CONSTRAINT_TESTS)
	python3 tests/cases/view_period_default/make_case.py $(HANDOFF)/d/work/views/func_slow_1p08V_125C \
		$(HANDOFF_VIEW_CONSTRAINT_TESTS)/func_slow_1p08V_125C 7.0
	! $(HANDOFF_VIEW_CONSTRAINTS) --work $(HANDOFF_VIEW_CONSTRAINT_TESTS) --modes func --corners slow_1p08V_125C --title test \
		> $(HANDOFF_VIEW_CONSTRAINT_TESTS)/check.log
	grep 'FAIL func slow_1p08V_125C: clk_core has a period of 7 ns in .*model.sdc, 6.25 ns in sign-off' \
		$(HANDOFF_VIEW_CONSTRAINT_TESTS)/check.log
	@echo "handoff-view-constraint-tests: the check failed on a view at the default period, as it must"

# Failing cases of the comparison, on revision A's functional mode
# Each case times the stub top on a spoilt view and compares it with the flat
# tables of the real run. The comparison must fail with the case's message.
HANDOFF_VIEW_TESTS = $(BUILD)/tests/handoff_views
view_test_flat = mkdir -p $(HANDOFF_VIEW_TESTS)/$(1)/func_$(2) && \
	cp $(addprefix $(HANDOFF_VIEW_CASE_a_func_$(2))/,flat.tsv reach.tsv arrivals.tsv) $(HANDOFF_VIEW_TESTS)/$(1)/func_$(2)/
view_test_top = HANDOFF_CORNER=$(3) HANDOFF_VIEW_LEF=$(call view_lef,a) HANDOFF_VIEW_LIBERTY=$(2) \
	HANDOFF_VIEW_STUB=$(HANDOFF)/a/work/views/stub.v HANDOFF_VIEW_TOP=$(HANDOFF_VIEW_TOP) \
	HANDOFF_VIEW_TOP_SDC=$(or $(4),$(HANDOFF_VIEW_CASE_a_func_$(3))/top.sdc) \
	HANDOFF_VIEW_SLACK=$(HANDOFF_VIEW_TESTS)/$(1)/func_$(3)/top.tsv \
	FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_view_top.tcl > $(HANDOFF_VIEW_TESTS)/$(1)/top.log 2>&1
view_test_check = ! python3 scripts/handoff_view_check.py --work $(HANDOFF_VIEW_TESTS)/$(1) --modes func --corners $(2) \
	--causes $(HANDOFF_VIEW_CAUSES) --tolerance-ps $(HANDOFF_VIEW_TOLERANCE_PS) --revision A --run $(HANDOFF_RUN_a) \
	--def $(call view_def,a) --out $(HANDOFF_VIEW_TESTS)/$(1)/view_check.txt > $(HANDOFF_VIEW_TESTS)/$(1)/check.log
HANDOFF_VIEW_TEST_LIBERTY = $(HANDOFF)/a/$(DESIGN)_func_slow_1p08V_125C.lib

handoff-view-tests: $(HANDOFF)/a/reports/view_check.txt
	rm -rf $(HANDOFF_VIEW_TESTS)
	$(call view_test_flat,arc_shifted,slow_1p08V_125C)
	python3 tests/cases/view_arc_shifted/make_case.py $(HANDOFF_VIEW_TEST_LIBERTY) $(HANDOFF_VIEW_TESTS)/arc_shifted/view.lib
	$(call view_test_top,arc_shifted,$(HANDOFF_VIEW_TESTS)/arc_shifted/view.lib,slow_1p08V_125C)
	$(call view_test_check,arc_shifted,slow_1p08V_125C)
	grep 'FAIL func slow_1p08V_125C offset_valid setup: outside 10 ps, and no listed cause' \
		$(HANDOFF_VIEW_TESTS)/arc_shifted/check.log
	$(call view_test_flat,pin_dropped,slow_1p08V_125C)
	python3 tests/cases/view_pin_dropped/make_case.py $(HANDOFF_VIEW_TEST_LIBERTY) $(HANDOFF_VIEW_TESTS)/pin_dropped/view.lib
	$(call view_test_top,pin_dropped,$(HANDOFF_VIEW_TESTS)/pin_dropped/view.lib,slow_1p08V_125C)
	$(call view_test_check,pin_dropped,slow_1p08V_125C)
	grep 'FAIL func slow_1p08V_125C pix_last setup: no setup path in the view' $(HANDOFF_VIEW_TESTS)/pin_dropped/check.log
	$(call view_test_flat,wrong_corner,fast_1p32V_m40C)
	$(call view_test_top,wrong_corner,$(HANDOFF_VIEW_TEST_LIBERTY),fast_1p32V_m40C)
	$(call view_test_check,wrong_corner,fast_1p32V_m40C)
	grep 'FAIL func fast_1p32V_m40C pix_valid hold: outside 10 ps' $(HANDOFF_VIEW_TESTS)/wrong_corner/check.log
	$(call view_test_flat,no_top_derates,slow_1p08V_125C)
	grep -v set_timing_derate $(HANDOFF_VIEW_CASE_a_func_slow_1p08V_125C)/top.sdc > $(HANDOFF_VIEW_TESTS)/no_top_derates/top.sdc
	$(call view_test_top,no_top_derates,$(HANDOFF_VIEW_TEST_LIBERTY),slow_1p08V_125C,$(HANDOFF_VIEW_TESTS)/no_top_derates/top.sdc)
	$(call view_test_check,no_top_derates,slow_1p08V_125C)
	grep 'FAIL func slow_1p08V_125C pix_valid setup: outside 10 ps' $(HANDOFF_VIEW_TESTS)/no_top_derates/check.log
	mkdir -p $(HANDOFF_VIEW_TESTS)/unknown_command
	{ cat $(HANDOFF_VIEW_CASE_a_func_slow_1p08V_125C)/flat.sdc; echo 'set_disable_timing [get_ports pix_ready]'; } \
		> $(HANDOFF_VIEW_TESTS)/unknown_command/flat.sdc
	! python3 scripts/handoff_view_top.py sdc --flat-sdc $(HANDOFF_VIEW_TESTS)/unknown_command/flat.sdc \
		--arrivals $(HANDOFF_VIEW_CASE_a_func_slow_1p08V_125C)/arrivals.tsv --out $(HANDOFF_VIEW_TESTS)/unknown_command/top.sdc \
		2> $(HANDOFF_VIEW_TESTS)/unknown_command/top.log
	grep 'FAIL, no rule for set_disable_timing' $(HANDOFF_VIEW_TESTS)/unknown_command/top.log
	$(call view_test_flat,no_view_table,slow_1p08V_125C)
	$(call view_test_check,no_view_table,slow_1p08V_125C)
	grep 'FAIL, .*func_slow_1p08V_125C/top.tsv is missing' $(HANDOFF_VIEW_TESTS)/no_view_table/check.log
	@echo "handoff-view-tests: the comparison and the top's SDC failed on each spoilt input, as they must"

# What the view takes from the SDC
# The slow functional view of revision A is written again with one part of
# its SDC changed at a time. A view equal to the first one byte for byte shows
# that the view does not carry that part.
HANDOFF_VIEW_CONTENTS = $(HANDOFF)/a/work/views/contents
HANDOFF_VIEW_VARIANTS = plain no_derates no_uncertainty budgets_moved drivers
view_variant_plain =
view_variant_no_derates = set_timing_derate -early 1.0; set_timing_derate -late 1.0
view_variant_no_uncertainty = set_clock_uncertainty -setup 0.0 [all_clocks]; set_clock_uncertainty -hold 0.0 [all_clocks]
view_variant_budgets_moved = set_input_delay -clock clk_core -max 4.0 [get_ports offset_valid]; \
	set_output_delay -clock clk_core -max 4.0 [get_ports pix_valid]
view_variant_drivers = set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

handoff-view-contents: $(HANDOFF_VIEW_CASE_a_func_slow_1p08V_125C)/model.sdc scripts/handoff_view_arcs.py
	rm -rf $(HANDOFF_VIEW_CONTENTS)
	mkdir -p $(HANDOFF_VIEW_CONTENTS)
	$(foreach variant,$(HANDOFF_VIEW_VARIANTS),{ cat $<; echo '$(view_variant_$(variant))' | tr ';' '\n'; } \
		> $(HANDOFF_VIEW_CONTENTS)/$(variant).sdc && \
		HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=func HANDOFF_DEF=$(call view_def,a) \
		HANDOFF_SPEF=$(call view_spef,a,slow_1p08V_125C) HANDOFF_SDC=$(HANDOFF_VIEW_CONTENTS)/$(variant).sdc \
		HANDOFF_LIBERTY=$(HANDOFF_VIEW_CONTENTS)/$(variant).lib FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_view.tcl \
		> $(HANDOFF_VIEW_CONTENTS)/$(variant).log 2>&1 || exit 1;)
	for variant in $(filter-out plain,$(HANDOFF_VIEW_VARIANTS)); do \
		if cmp -s $(HANDOFF_VIEW_CONTENTS)/plain.lib $(HANDOFF_VIEW_CONTENTS)/$$variant.lib; then \
			echo "$$variant: the same view, byte for byte"; \
		else arcs=$$(python3 scripts/handoff_view_arcs.py $(HANDOFF_VIEW_CONTENTS)/plain.lib \
			$(HANDOFF_VIEW_CONTENTS)/$$variant.lib) || { echo "$$arcs"; exit 1; }; \
			echo "$$variant: arcs that differ, $$arcs"; fi; \
	done > $(HANDOFF_VIEW_CONTENTS)/contents.txt
	cat $(HANDOFF_VIEW_CONTENTS)/contents.txt
