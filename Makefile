# care_area_decompressor: RTL to layout

TOP := care_area_decompressor
BUILD := build
LIMITS := signoff/$(TOP).toml
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all cases model-test bench xcheck ci ci-signoff ci-d ci-e ci-early signoff signoff-a signoff-b signoff-c signoff-d clean

all: place

include tools/tools.mk
include tools/xcheck.mk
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
include eco/d_bench.mk
include flow/reset_crossings.mk
include eco/b1_source.mk
include eco/b1.mk
include eco/c2_source.mk
include tools/reset_phases.mk

# Test inputs
cases:
	python3 tests/make_cases.py

model-test:
	python3 model/cad_model.py --self-test

# Bench, design and lock through the sign-off command
bench:
	signoff run $(LIMITS) --only lock,design,bench --out $(BUILD)/signoff/bench

# What CI runs on every landing
ci: model-test ci-signoff ci-c ci-d ci-e ci-flow ci-early check-floorplan floorplan-check-tests xcheck equiv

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

ci-signoff:
	signoff run $(LIMITS) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci

ci-early: ci-flow
	signoff run $(LIMITS) --early $(CI_DEF) --out $(BUILD)/signoff/early

# Whole sign-off from a clean checkout: the six revisions to GDS, own
# checks, the command, and the clock trees compared on its extraction (B with
# A within 1 ps, each of C's sinks in C1 and each of B's sinks in C within
# 5 ps). Revision C's comparison comes last: it misses, as signoff/pending
# records.
# SIGNOFF_ARGS=--record writes runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
REVISION_A_SIGNOFF = $(BUILD)/signoff/revision_a
signoff: signoff-a signoff-b signoff-c signoff-c1 signoff-d signoff-e
	$(MAKE) clock-compare REPORT_NAME=revision_b REFERENCE_NAME=revision_a
	$(MAKE) sink-compare-c1 sink-compare-c1-tests
	$(MAKE) sink-compare sink-compare-tests

signoff-a: layout layout-check-tests floorplan-check-tests xcheck equiv
	while IFS= read -r line; do grep -qxF -- "$$line" $(LIMITS) \
		|| { echo "the feed points in $(LIMITS) differ from $(BUILD)/final/power_sources.toml"; exit 1; }; done \
		< $(BUILD)/final/power_sources.toml
	signoff run $(LIMITS) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(REVISION_A_SIGNOFF)
	$(MAKE) clock-corner-tests REPORT_NAME=revision_a SIGNOFF_OUT=$(REVISION_A_SIGNOFF)

clean:
	rm -rf $(BUILD)/*
