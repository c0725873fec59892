# Release 1.8's revisions A, B and B1: revision A's RTL with the run ends, the
# strided reference walk and the early row start, laid out afresh in A's
# outline, and B's and B1's ECOs on that layout. Every rule is the released one, run again in $(RUN_ENDS) on
# the patched copy. The released layouts of A and B stay in $(BUILD) as the
# start of revision C.

RUN_ENDS = $(BUILD)/run_ends
RUN_ENDS_SOURCE = $(RUN_ENDS)/source
RUN_ENDS_PATCHES ?= eco/a_full_rate.patch eco/strided_walk.patch eco/row_start.patch eco/unused_bits.patch eco/burst_start.patch eco/head_read.patch
# B1 takes the run ends on its own RTL, and the rest as A does
RUN_ENDS_B1_PATCHES ?= eco/strided_walk.patch eco/row_start.patch eco/unused_bits.patch eco/burst_start.patch eco/head_read.patch
RUN_ENDS_RTL = $(addprefix $(RUN_ENDS_SOURCE)/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
RUN_ENDS_CONFIG = signoff/run_ends
RUN_ENDS_MAKE = $(MAKE) --no-print-directory BUILD=$(RUN_ENDS) RTL_FILES="$(RUN_ENDS_RTL)" \
	FLOW_REVISION_SETTINGS=flow/run_ends_settings.tcl LIMITS=$(RUN_ENDS_CONFIG)/$(DESIGN).toml \
	REVISION_B_CONFIG=$(RUN_ENDS_CONFIG)/$(DESIGN)_b.toml REVISION_B1_CONFIG=$(RUN_ENDS_CONFIG)/$(DESIGN)_b1.toml \
	REVISION_B1_PATCHES="eco/b1.patch eco/b1_full_rate.patch $(RUN_ENDS_B1_PATCHES)" REVISION_B1_DESIGN=design_run_ends_b1.json \
	REVISION_B1_START_RTL=$(RUN_ENDS_SOURCE)/rtl/ ECO_B1_SETTINGS=eco/run_ends_b1_settings.tcl

.PHONY: run-ends-rtl run-ends-force
run-ends-rtl: $(RUN_ENDS_SOURCE)/rtl.applied
run-ends-force:

$(RUN_ENDS_SOURCE)/rtl.sha: run-ends-force
	mkdir -p $(@D)
	sha256sum rtl/*.v $(RUN_ENDS_PATCHES) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# The patches must apply exactly, in turn
$(RUN_ENDS_SOURCE)/rtl.applied: $(RUN_ENDS_SOURCE)/rtl.sha
	rm -rf $(RUN_ENDS_SOURCE)/rtl $@
	mkdir -p $(RUN_ENDS_SOURCE)/rtl
	cp rtl/*.v $(RUN_ENDS_SOURCE)/rtl/
	rm -f $(RUN_ENDS_SOURCE)/patch.log
	for patch in $(RUN_ENDS_PATCHES); do \
		patch -p1 -d $(RUN_ENDS_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(RUN_ENDS_SOURCE)/patch.log 2>&1 \
			|| { cat $(RUN_ENDS_SOURCE)/patch.log; echo "$$patch does not apply in turn to rtl/"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(RUN_ENDS_SOURCE)/patch.log; then \
		echo "$(RUN_ENDS_PATCHES) apply only with an offset or fuzz"; exit 1; fi
	cat $(RUN_ENDS_SOURCE)/patch.log
	touch $@

# Layouts, checks and sign-off of A, B and B1 with run ends
.PHONY: run-ends-layout run-ends-b run-ends-b1 run-ends-bench signoff-run-ends ci-run-ends bench-v-wait-run-ends
run-ends-layout: $(RUN_ENDS_SOURCE)/rtl.applied
	$(RUN_ENDS_MAKE) layout layout-check-tests floorplan-check-tests

run-ends-b: run-ends-layout
	$(RUN_ENDS_MAKE) revision-b revision-b-check-tests

run-ends-b1: run-ends-b
	$(RUN_ENDS_MAKE) revision-b1-source revision-b1-layout revision-b1-checks revision-b1-check-tests revision-b1-equiv revision-b1-equiv-test

run-ends-bench: $(RUN_ENDS_SOURCE)/rtl.applied
	signoff run $(RUN_ENDS_CONFIG)/$(DESIGN).toml --only lock,design,bench -j 3 --out $(RUN_ENDS)/signoff/bench

# B's clock tree against A's, the reset-crossing check (A and B must fail on
# their handshake ends, B1 must pass) and B1's sinks against B's, a listed miss
signoff-run-ends: signoff-run-ends-a signoff-run-ends-b signoff-run-ends-b1
	$(MAKE) run-ends-signoff-checks

.PHONY: run-ends-signoff-checks
run-ends-signoff-checks: $(RUN_ENDS_SOURCE)/rtl.applied
	$(MAKE) bench-after-burst-run-ends bench-after-burst-b1-shares bench-head-read-run-ends
	$(RUN_ENDS_MAKE) clock-compare REPORT_NAME=revision_b REFERENCE_NAME=revision_a
	$(RUN_ENDS_MAKE) reset-crossings-released RESET_RELEASED="a:final b:revision_b/final"
	$(RUN_ENDS_MAKE) reset-crossings-steppings RESET_STEPPINGS=b1
	$(RUN_ENDS_MAKE) -k stepping-sinks-b1

# The v_wait run on A's RTL with run ends, which misses as F does
bench-v-wait-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	$(MAKE) bench-v-wait BENCH_V_WAIT_RTL=$(RUN_ENDS_SOURCE)/rtl BENCH_V_WAIT_DEFINES=

# One level each, so that the three can run side by side once the layouts stand
.PHONY: signoff-run-ends-a signoff-run-ends-b signoff-run-ends-b1
define run_ends_signoff
signoff-run-ends-$(1): $(RUN_ENDS_SOURCE)/rtl.applied
	$$(RUN_ENDS_MAKE) signoff-$(1)
endef
$(foreach level,a b b1,$(eval $(call run_ends_signoff,$(level))))

ci-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	signoff run $(RUN_ENDS_CONFIG)/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out $(RUN_ENDS)/signoff/ci
	$(MAKE) bench-after-burst-run-ends bench-after-burst-1-8 bench-after-burst-b1-shares
	$(MAKE) bench-head-read-run-ends bench-head-read-1-9 bench-head-read-mutants
	$(RUN_ENDS_MAKE) ci-flow check-floorplan floorplan-check-tests xcheck equiv
	signoff run $(RUN_ENDS_CONFIG)/$(DESIGN).toml --early $(RUN_ENDS)/scan_stitch/$(DESIGN).def --out $(RUN_ENDS)/signoff/early

# Picture of A's routed layout with run ends (doc/images/run_ends.png)
.PHONY: run-ends-picture
run-ends-picture: $(RUN_ENDS_SOURCE)/rtl.applied
	$(RUN_ENDS_MAKE) routed-picture
	cp $(RUN_ENDS)/final/$(DESIGN).png doc/images/run_ends.png

# Hand-off views and reports of A, B and B1 with run ends, after their sign-off.
# The released layouts are those of run ends-03, signed off in release 1.10.
RUN_ENDS_RELEASE_DEF_a = 285cb03b2e364097a961d36aead21eddd70c0d42d5c5f85d60bba9fe98d1926c
RUN_ENDS_RELEASE_DEF_b = 1e5a7c1d6ed645d373577c513fd47fe661cfd0287b1dc1339afd9b52d9c7e4b4
RUN_ENDS_RELEASE_DEF_b1 = 068e1d225a4bbb1826a707ed03031622e7ee632fe01ade6ab0d93fc2fdf89ec9
RUN_ENDS_HANDOFF_VARS = HANDOFF_REVISIONS="a b b1" \
	HANDOFF_CONFIG_a=$(RUN_ENDS_CONFIG)/$(DESIGN).toml HANDOFF_CONFIG_b=$(RUN_ENDS_CONFIG)/$(DESIGN)_b.toml \
	HANDOFF_CONFIG_b1=$(RUN_ENDS_CONFIG)/$(DESIGN)_b1.toml HANDOFF_RUN_a=ends-03 HANDOFF_RUN_b=ends-03 HANDOFF_RUN_b1=ends-03 \
	HANDOFF_RELEASE_DEF_a=$(RUN_ENDS_RELEASE_DEF_a) HANDOFF_RELEASE_DEF_b=$(RUN_ENDS_RELEASE_DEF_b) \
	HANDOFF_RELEASE_DEF_b1=$(RUN_ENDS_RELEASE_DEF_b1)
.PHONY: handoff-run-ends
handoff-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	$(RUN_ENDS_MAKE) handoff-a handoff-b handoff-b1 handoff-excerpt-tests handoff-check-tests $(RUN_ENDS_HANDOFF_VARS)

# One level each, once its sign-off stands
define run_ends_handoff
.PHONY: handoff-run-ends-$(1)
handoff-run-ends-$(1): $(RUN_ENDS_SOURCE)/rtl.applied
	$$(RUN_ENDS_MAKE) handoff-$(1) $$(RUN_ENDS_HANDOFF_VARS)
endef
$(foreach level,a b b1,$(eval $(call run_ends_handoff,$(level))))
