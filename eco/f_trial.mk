# Revision F's trial metal-only change on its routed database, not released:
# two spare flops of each clock and a few spare gates wired to nearby nets,
# routed with every other net held by the steppings' rules, and every clock
# sink of revision F compared with the trial's at three corners
# The Makefile does not include this file: the trial ran on revision F's
# earlier layout (revf-01), at commit 080bb74.

F_TRIAL = $(BUILD)/revision_f_trial
STEPPING_START_f_trial = $(REVISION_F_FINAL)
STEPPING_REVISION_f_trial = flow/revision_f_settings.tcl
STEPPING_NAME_f_trial = revision F trial
STEPPING_FINAL_f_trial = $(PNR) eco/final.tcl
STEPPING_STITCH_LOG_f_trial = --stitch-log $(REVISION_F)/scan_stitch/scan_stitch.log

# Revision F's spares have a tie of their own on each flop's D and shared
# ties for the other inputs. Both kinds are routed afresh once they lose a pin.
STEPPING_TIE_NETS_f_trial = ^spare_.*_tie_(d_)?[0-9]+_net$$

# The target is each sink within 5 ps, against 1 ps for the steppings, since
# the new wires beside a spare flop's own leaf still add coupling there.
STEPPING_SINK_TOLERANCE_f_trial = 0.005
F_TRIAL_SINK_OPTIONS = --count 0.001 --count 0.005 --largest 12 --def $(F_TRIAL)/final/$(DESIGN).def

# Revision F is not released, so unlike a stepping's start its final layout
# is a prerequisite, and the trial follows every change to it.
define f_trial_patch
$(F_TRIAL)/patch/$(DESIGN).def: $(REVISION_F_FINAL)/$(DESIGN).def eco/f_trial_patch.tcl eco/f_trial_settings.tcl \
		flow/revision_f_spare_groups.tsv $(STEPPING_SCRIPTS)
	$(call stepping_start_check,f_trial)
	mkdir -p $$(@D)
	rm -f $$@
	$(call stepping_run,f_trial) $(PNR) eco/f_trial_patch.tcl > $$(@D)/patch.log 2>&1 || { tail -30 $$(@D)/patch.log; exit 1; }
	grep -E '^(trial|patch)' $$(@D)/patch.log
endef
$(eval $(call f_trial_patch))
$(eval $(call stepping_rules,f_trial))
$(eval $(call stepping_checks,f_trial))

.PHONY: revision-f-trial revision-f-trial-sinks revision-f-trial-tests revision-f-trial-sink-paths revision-f-trial-picture
revision-f-trial: revision-f_trial-layout revision-f_trial-checks revision-f-trial-equiv

# Sinks at three corners on the flow's extraction, as for the steppings,
# with counts by clock and the largest moves with their leaves. Results stay
# outside sinks/, which each run of the clock reports empties.
revision-f-trial-sinks: revision-f_trial-sink-reports
	python3 scripts/sink_compare.py $(F_TRIAL)/sinks/start $(F_TRIAL)/sinks/final --tolerance $(STEPPING_SINK_TOLERANCE_f_trial) \
		$(F_TRIAL_SINK_OPTIONS) > $(F_TRIAL)/sink_compare.txt \
		|| { grep -v '^FAIL, ' $(F_TRIAL)/sink_compare.txt; grep -c '^FAIL, ' $(F_TRIAL)/sink_compare.txt; exit 1; }
	cat $(F_TRIAL)/sink_compare.txt

# Where along the tree the sinks moved by more than 0.1 ps, at each corner,
# with the clock nets' capacitance in both extractions (an account, not a
# check)
revision-f-trial-sink-paths: revision-f_trial-sink-reports
	rm -rf $(F_TRIAL)/sink_paths
	mkdir -p $(F_TRIAL)/sink_paths
	for corner in $(REPORT_CORNERS); do \
		$(call sink_pin_table_at,$$corner,$(REVISION_F_FINAL)/$(DESIGN),$(F_TRIAL)/sinks/start_spef,$(F_TRIAL)/sink_paths/start_$$corner.tsv); \
		$(call sink_pin_table_at,$$corner,$(F_TRIAL)/final/$(DESIGN),$(F_TRIAL)/sinks/final_spef,$(F_TRIAL)/sink_paths/final_$$corner.tsv); \
		python3 scripts/sink_paths.py $(F_TRIAL)/sink_paths/start_$$corner.tsv $(F_TRIAL)/sink_paths/final_$$corner.tsv \
			--tolerance 0.0001 --spef $(F_TRIAL)/sinks/start_spef/parasitics/$$corner.spef \
			$(F_TRIAL)/sinks/final_spef/parasitics/$$corner.spef > $(F_TRIAL)/sink_paths/$$corner.txt \
			|| { cat $(F_TRIAL)/sink_paths/$$corner.txt; exit 1; }; \
		cat $(F_TRIAL)/sink_paths/$$corner.txt; \
	done
sink_pin_table_at = REPORT_DEF=$(2).def REPORT_SPEF_DIR=$(3)/parasitics REPORT_CORNER=$(1) REPORT_MODE=func \
	REPORT_EXTRA_SDC=constraints/revision_b.sdc REPORT_THREADS=$(STEPPING_THREADS) REPORT_PIN_TABLE=$(4) FLOW_REVISION_SETTINGS=$(STEPPING_REVISION_f_trial) \
	$(PNR) flow/clock_pin_arrivals.tcl > $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }

# The steppings' failing cases on the trial's files, and those of the counts
# and leaves above: one sink 6 ps late is counted over 5 ps, and a layout
# without clock nets leaves the largest moves without a leaf.
revision-f-trial-tests: revision-f_trial-check-tests revision-f-trial-equiv-test
	! python3 scripts/sink_compare.py $(F_TRIAL)/sinks/start $(F_TRIAL)/tests/sinks --tolerance $(STEPPING_SINK_TOLERANCE_f_trial) \
		--count 0.001 --count 0.005 > $(F_TRIAL)/tests/sink_counts.log
	grep -E '^  clk_(core|fabric): .*, 1 over 5\.0 ps' $(F_TRIAL)/tests/sink_counts.log
	sed 's/+ USE CLOCK/+ USE SIGNAL/' $(F_TRIAL)/final/$(DESIGN).def > $(F_TRIAL)/tests/no_clock_nets.def
	! python3 scripts/sink_compare.py $(F_TRIAL)/sinks/start $(F_TRIAL)/sinks/final --tolerance 1 --largest 1 \
		--def $(F_TRIAL)/tests/no_clock_nets.def > $(F_TRIAL)/tests/sink_leaves.log
	grep 'FAIL, .* is on no clock net of' $(F_TRIAL)/tests/sink_leaves.log
	rm $(F_TRIAL)/tests/no_clock_nets.def

# Picture of the change (doc/images/revision_f_trial_change.png), with the
# leaves of the four spare flops in black
revision-f-trial-picture: $(F_TRIAL)/final/$(DESIGN).def scripts/metal_change_picture.py
	python3 scripts/metal_change_picture.py $< $(F_TRIAL)/patch/changes.tsv $(F_TRIAL)/route/wiring_nets.txt \
		doc/images/revision_f_trial_change.png --tech-lef $(KIT_LIBS)/lef/sg13g2_tech.lef \
		--clock-nets $$(sed -n 's/^trial leaf .*: //p' $(F_TRIAL)/patch/patch.log | sort -u)

include tools/f_trial.mk
