# care_area_decompressor: RTL to layout

TOP := care_area_decompressor
BUILD := build
LIMITS := signoff/$(TOP).toml
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all cases model-test bench xcheck ci ci-signoff ci-d ci-e ci-f ci-steppings ci-early signoff signoff-a signoff-b signoff-c signoff-d signoff-b1 signoff-c2 signoff-d1 signoff-e1 signoff-f stepping-sinks stepping-sinks-b1 clean

all: place

include tools/tools.mk
include tools/xcheck.mk
include flow/reset_timing.mk
include flow/flow.mk
include flow/signoff_reports.mk
include flow/handoff.mk
include flow/handoff_views.mk
include flow/handoff_scan.mk
include eco/eco.mk
include eco/c.mk
include eco/c1_source.mk
include eco/c1.mk
include flow/revision_d.mk
include flow/revision_e.mk
include flow/route_correlation.mk
include eco/d_bench.mk
include flow/reset_crossings.mk
include eco/b1_source.mk
include eco/b1.mk
include eco/c2_source.mk
include eco/f_source.mk
include eco/v_wait.mk
include flow/revision_f.mk
include flow/revision_f_checks.mk
include eco/steppings.mk
include eco/run_ends.mk
include eco/after_burst.mk
include eco/head_read.mk
include tools/reset_phases.mk
include tools/handshake_resolutions.mk
include formal/run_fifo_proof.mk

# Test inputs
cases:
	python3 tests/make_cases.py

model-test:
	python3 model/cad_model.py --self-test
	python3 tests/make_cases_after_burst.py --self-test

# Bench, design and lock through the sign-off command
bench:
	signoff run $(LIMITS) --only lock,design,bench --out $(BUILD)/signoff/bench

# What CI runs on every landing
ci: model-test ci-signoff ci-run-ends ci-c ci-d ci-e ci-f ci-flow ci-early check-floorplan floorplan-check-tests xcheck equiv ci-steppings

# Revision D: lock, design and its bench at 6.25 / 10.0 ns, the locked bench
# unchanged, and its flow through global placement with the early check
ci-d: $(REVISION_D_SOURCE)/applied
	$(MAKE) bench-d-own bench-d-locked revision-d-ci-flow
	signoff run signoff/$(DESIGN)_d.toml --early $(REVISION_D)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff/early_d

# Revision E: lock and design, and its flow through global placement with
# the early check and the floorplan check of its outline and pins
ci-e: $(REVISION_E_SOURCE)/applied
	signoff run signoff/$(DESIGN)_e.toml --only lock,design --out $(BUILD)/signoff/ci_e
	$(MAKE) revision-e-ci-flow
	signoff run signoff/$(DESIGN)_e.toml --early $(REVISION_E)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff/early_e

# Revision F: lock, design and its testbench, with the discard and long_h
# cases seen to fail on stepping C2's RTL, the four-state reset check, its flow
# through scan stitching with the early check and the floorplan check, the
# reset-crossing check on its synthesis, and the run FIFO proof with its
# failing cases
ci-f: $(REVISION_F_SOURCE)/rtl.applied
	$(MAKE) bench-f bench-f-c2 bench-f-long-h-c2 bench-v-wait-c2 bench-after-burst bench-head-read xcheck-f xcheck-f-test revision-f-ci-flow
	$(MAKE) reset-crossings-f-synth reset-crossings-f-tests run-fifo-proof run-fifo-proof-tests
	signoff run signoff/$(DESIGN)_f.toml --early $(REVISION_F)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff/early_f

# Steppings B1, C2, D1 and E1: lock, design and each testbench with its
# reset_phases run, the reset-crossing check on netlists that CI makes
# (revision A's failing on its handshake ends, B1's passing), and the failing
# cases of the resolution bench and of the gate-level run's summary
ci-steppings: ci-flow
	$(MAKE) bench-b1 bench-c2 bench-d1 bench-e1
	$(MAKE) reset-crossings-ci reset-crossings-tests reset-crossings-stepping-ci
	$(MAKE) handshake-resolutions-test reset-timing-tests

ci-signoff:
	signoff run $(LIMITS) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci

ci-early: ci-flow
	signoff run $(LIMITS) --early $(CI_DEF) --out $(BUILD)/signoff/early

# Whole sign-off from a clean checkout: the six revisions, the four
# steppings and revision F to GDS, own checks, the command, and the clock
# trees compared on its extraction (B with
# A within 1 ps, each of C's sinks in C1 and each of B's sinks in C within
# 5 ps). Revision C's comparison and revision F's full_rate_open run come
# last: they miss, as signoff/pending records.
# SIGNOFF_ARGS=--record writes runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
REVISION_A_SIGNOFF = $(BUILD)/signoff/revision_a
signoff: signoff-run-ends signoff-c-start signoff-c signoff-c1 signoff-d signoff-e signoff-c2 signoff-d1 signoff-e1 signoff-f
	$(MAKE) sink-compare-c1 sink-compare-c1-tests
	$(MAKE) reset-crossings-released reset-crossings-steppings reset-crossings-tests RESET_STEPPINGS="c2 d1 e1"
	$(MAKE) -k stepping-sinks sink-compare sink-compare-tests bench-f-full-rate-open bench-v-wait bench-v-wait-run-ends \
		bench-after-burst-near bench-after-burst-near-run-ends

# Revision C's start: revisions A and B as released in 1.7, which release 1.8
# delivers with run ends instead (eco/run_ends.mk). Their sign-off stands in
# release 1.7, and only B's extraction and clock reports are made again here,
# which revision C's sink comparison reads.
signoff-c-start: revision-b
	signoff run $(REVISION_B_CONFIG) --only parasitics -j $(SIGNOFF_JOBS) --out $(REVISION_B_SIGNOFF)
	$(MAKE) clock-corners REPORT_NAME=revision_b LAYOUT=$(ECO_FINAL)/$(DESIGN) \
		SIGNOFF_OUT=$(REVISION_B_SIGNOFF) EXTRA_SDC=constraints/revision_b.sdc

# Steppings B1, C2, D1 and E1: each layout from its start's routed database,
# its own checks with their failing cases, equivalence with its patched RTL,
# and the sign-off command. The clock sinks of each start are compared with
# the stepping's on sign-off's extraction afterwards, within 1 ps, a target
# that every stepping misses (signoff/pending).
signoff-b1: revision-b1-layout revision-b1-checks revision-b1-check-tests revision-b1-equiv revision-b1-equiv-test \
		bench-b1-start $(BUILD)/revision_b1/synth/$(DESIGN).v
	signoff run $(REVISION_B1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/revision_b1
define stepping_signoff
signoff-$(1): revision-$(1)-layout revision-$(1)-checks revision-$(1)-check-tests revision-$(1)-equiv revision-$(1)-equiv-test
	signoff run signoff/$(DESIGN)_$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/revision_$(1)
endef
$(foreach stepping,c2 d1 e1,$(eval $(call stepping_signoff,$(stepping))))
signoff-c2: bench-c2-start
signoff-d1: bench-d1-start

# Each comparison runs, and the failing case of B1's after it, even where
# the comparison misses
stepping-sinks: stepping-sinks-c2 stepping-sinks-d1 stepping-sinks-e1
stepping-sinks-b1:
	$(MAKE) revision-b1-sinks REVISION_B1_SIGNOFF_PARTIAL=$(BUILD)/signoff/revision_b1 \
		|| { $(MAKE) revision-b1-sink-test; exit 1; }
	$(MAKE) revision-b1-sink-test
stepping-sinks-%:
	$(MAKE) revision-$*-sinks-signoff STEPPING_SINK_SIGNOFF=signoff

signoff-a: layout layout-check-tests floorplan-check-tests xcheck equiv
	while IFS= read -r line; do grep -qxF -- "$$line" $(LIMITS) \
		|| { echo "the feed points in $(LIMITS) differ from $(BUILD)/final/power_sources.toml"; exit 1; }; done \
		< $(BUILD)/final/power_sources.toml
	signoff run $(LIMITS) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(REVISION_A_SIGNOFF)
	$(MAKE) clock-corner-tests REPORT_NAME=revision_a SIGNOFF_OUT=$(REVISION_A_SIGNOFF)

clean:
	rm -rf $(BUILD)/*
