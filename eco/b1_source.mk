# Stepping B1's RTL and testbench: revision A's with eco/b1.patch, in a copy

REVISION_B1 = $(BUILD)/revision_b1
REVISION_B1_SOURCE = $(REVISION_B1)/source
# Release 1.8's B1 applies the run ends after eco/b1.patch (eco/run_ends.mk)
REVISION_B1_PATCHES ?= eco/b1.patch
REVISION_B1_FILES = $(sort $(wildcard rtl/*.v tb/*.sv)) $(REVISION_B1_PATCHES)
REVISION_B1_CONFIG = signoff/$(DESIGN)_b1.toml
REVISION_B1_DESIGN ?= design_b1.json
REVISION_B1_START_RTL ?= rtl/

.PHONY: revision-b1-source revision-b1-source-force bench-b1 xcheck-b1
revision-b1-source: $(REVISION_B1_SOURCE)/applied

revision-b1-source-force:

$(REVISION_B1_SOURCE)/inputs.sha: revision-b1-source-force
	mkdir -p $(@D)
	sha256sum $(REVISION_B1_FILES) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# eco/b1.patch is diff -u with a/ and b/ labels, as eco/c1.patch is, and must apply exactly
$(REVISION_B1_SOURCE)/applied: $(REVISION_B1_SOURCE)/inputs.sha
	rm -rf $(REVISION_B1_SOURCE)/rtl $(REVISION_B1_SOURCE)/tb $@
	mkdir -p $(REVISION_B1_SOURCE)/rtl $(REVISION_B1_SOURCE)/tb
	cp rtl/*.v $(REVISION_B1_SOURCE)/rtl/
	cp tb/*.sv $(REVISION_B1_SOURCE)/tb/
	rm -f $(REVISION_B1_SOURCE)/patch.log
	for patch in $(REVISION_B1_PATCHES); do \
		patch -p1 -d $(REVISION_B1_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(REVISION_B1_SOURCE)/patch.log 2>&1 \
			|| { cat $(REVISION_B1_SOURCE)/patch.log; echo "$$patch does not apply in turn to rtl/ and tb/"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(REVISION_B1_SOURCE)/patch.log; then \
		echo "$(REVISION_B1_PATCHES) apply only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_B1_SOURCE)/patch.log
	touch $@

# Lock, design and every run of stepping B1's testbench
bench-b1: $(REVISION_B1_SOURCE)/applied
	signoff run $(REVISION_B1_CONFIG) --only lock,design,bench -j 3 --out $(REVISION_B1)/signoff_bench

# Four-state reset check on stepping B1's RTL
xcheck-b1: $(REVISION_B1_SOURCE)/applied
	$(MAKE) --no-print-directory xcheck BUILD=$(REVISION_B1_SOURCE) \
		RTL_FILES="$$(echo $(REVISION_B1_SOURCE)/rtl/*.v)"

# The reset_phases run on revision B's RTL, which is revision A's, must fail: a fabric reset
# after the core has copied a request cancels the access there
REVISION_B1_START = $(REVISION_B1_SOURCE)/start
REVISION_B1_START_FAULT = not carried out, though the reset fell after the core took the request

.PHONY: bench-b1-start
bench-b1-start: $(REVISION_B1_SOURCE)/applied
	rm -rf $(REVISION_B1_START)
	mkdir -p $(REVISION_B1_START)
	sed -e 's|$(REVISION_B1_SOURCE)/rtl/|$(REVISION_B1_START_RTL)|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=reset_phases"|' $(REVISION_B1_DESIGN) > $(REVISION_B1_START)/design.json
	sed 's|^design = .*|design = "$(REVISION_B1_START)/design.json"|' $(REVISION_B1_CONFIG) > $(REVISION_B1_START)/config.toml
	if signoff run $(REVISION_B1_START)/config.toml --only design,bench -j 3 \
		--out $(REVISION_B1)/signoff_start > $(REVISION_B1_START)/signoff.log 2>&1; then \
		cat $(REVISION_B1_START)/signoff.log; echo "the reset_phases run passes on revision B's RTL"; exit 1; fi
	grep -h 'MISMATCH test=reset_phases .*$(REVISION_B1_START_FAULT)' $(REVISION_B1)/signoff_start/bench/run.test=reset_phases.log
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_B1_START)/signoff.log

# The same check seen to fail, with pix_valid reset to an unknown value in a copy
.PHONY: xcheck-b1-test
xcheck-b1-test: $(REVISION_B1_SOURCE)/applied
	python3 tests/cases/reset_value_unknown/make_case.py $(REVISION_B1_SOURCE)/rtl $(REVISION_B1_SOURCE)/xcheck_test/rtl
	! $(MAKE) --no-print-directory xcheck BUILD=$(REVISION_B1_SOURCE)/xcheck_test \
		RTL_FILES="$$(echo $(REVISION_B1_SOURCE)/xcheck_test/rtl/*.v)" > $(REVISION_B1_SOURCE)/xcheck_test/make.log 2>&1
	grep 'XCHECK FAIL' $(REVISION_B1_SOURCE)/xcheck_test/xcheck/xcheck.log

# The case of the steppings' reset_phases run
.PHONY: cases-reset-phases
cases-reset-phases:
	python3 tests/make_cases_reset_phases.py
