# Stepping C2's RTL and testbench: revision C1's with eco/c2.patch, in a copy. Steppings D1 and
# E1 take C2's RTL unchanged, and E1 also C2's testbench. D1's testbench is revision D's own with
# eco/d1_bench.patch.

REVISION_C2 = $(BUILD)/revision_c2
REVISION_C2_SOURCE = $(REVISION_C2)/source
REVISION_C2_PATCH = eco/c2.patch
REVISION_D1 = $(BUILD)/revision_d1
REVISION_D1_BENCH = $(REVISION_D1)/bench
REVISION_D1_BENCH_PATCH = eco/d1_bench.patch
REVISION_E1 = $(BUILD)/revision_e1

.PHONY: revision-c2-source revision-c2-force revision-d1-bench bench-c2 bench-d1 bench-e1 xcheck-c2
revision-c2-source: $(REVISION_C2_SOURCE)/applied
revision-d1-bench: $(REVISION_D1_BENCH)/applied

revision-c2-force:

$(REVISION_C2_SOURCE)/inputs.sha: $(REVISION_C1_SOURCE)/applied revision-c2-force
	mkdir -p $(@D)
	sha256sum $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_C1_SOURCE)/tb/*.sv $(REVISION_C2_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# Both patches must apply exactly, as eco/c1.patch does
$(REVISION_C2_SOURCE)/applied: $(REVISION_C2_SOURCE)/inputs.sha
	rm -rf $(REVISION_C2_SOURCE)/rtl $(REVISION_C2_SOURCE)/tb $@
	mkdir -p $(REVISION_C2_SOURCE)/rtl $(REVISION_C2_SOURCE)/tb
	cp $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_C2_SOURCE)/rtl/
	cp $(REVISION_C1_SOURCE)/tb/*.sv $(REVISION_C2_SOURCE)/tb/
	patch -p1 -d $(REVISION_C2_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(REVISION_C2_PATCH) > $(REVISION_C2_SOURCE)/patch.log 2>&1 \
		|| { cat $(REVISION_C2_SOURCE)/patch.log; echo "$(REVISION_C2_PATCH) does not apply to revision C1's sources"; exit 1; }
	if grep -E 'offset|fuzz' $(REVISION_C2_SOURCE)/patch.log; then \
		echo "$(REVISION_C2_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_C2_SOURCE)/patch.log
	touch $@

$(REVISION_D1_BENCH)/inputs.sha: $(REVISION_D_BENCH)/applied revision-c2-force
	mkdir -p $(@D)
	sha256sum $(REVISION_D_BENCH)/tb/*.sv $(REVISION_D1_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(REVISION_D1_BENCH)/applied: $(REVISION_D1_BENCH)/inputs.sha
	rm -rf $(REVISION_D1_BENCH)/tb $@
	mkdir -p $(REVISION_D1_BENCH)/tb
	cp $(REVISION_D_BENCH)/tb/*.sv $(REVISION_D1_BENCH)/tb/
	patch -p1 -d $(REVISION_D1_BENCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(REVISION_D1_BENCH_PATCH) > $(REVISION_D1_BENCH)/patch.log 2>&1 \
		|| { cat $(REVISION_D1_BENCH)/patch.log; echo "$(REVISION_D1_BENCH_PATCH) does not apply to revision D's testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(REVISION_D1_BENCH)/patch.log; then \
		echo "$(REVISION_D1_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_D1_BENCH)/patch.log
	touch $@

# Lock, design and every run of each stepping's testbench
bench-c2: $(REVISION_C2_SOURCE)/applied
	signoff run signoff/$(DESIGN)_c2.toml --only lock,design,bench -j 3 --out $(REVISION_C2)/signoff_bench

bench-d1: $(REVISION_C2_SOURCE)/applied $(REVISION_D1_BENCH)/applied
	signoff run signoff/$(DESIGN)_d1.toml --only lock,design,bench -j 3 --out $(REVISION_D1)/signoff_bench

bench-e1: $(REVISION_C2_SOURCE)/applied
	signoff run signoff/$(DESIGN)_e1.toml --only lock,design,bench -j 3 --out $(REVISION_E1)/signoff_bench

# Four-state reset check on stepping C2's RTL, which D1 and E1 share
xcheck-c2: $(REVISION_C2_SOURCE)/applied
	$(MAKE) --no-print-directory xcheck BUILD=$(REVISION_C2_SOURCE) XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_C2_SOURCE)/rtl/*.v)"

# The reset_phases run on the starts' RTL must fail: C2's on revision C1's and D1's on revision
# D's, where a fabric reset after the core has copied a request cancels the access
REVISION_C2_START = $(REVISION_C2_SOURCE)/start
REVISION_D1_START = $(REVISION_D1_BENCH)/start
REVISION_C2_START_FAULT = not carried out, though the reset fell after the core took the request

.PHONY: bench-c2-start bench-d1-start
bench-c2-start: $(REVISION_C2_SOURCE)/applied
	rm -rf $(REVISION_C2_START)
	mkdir -p $(REVISION_C2_START)
	sed -e 's|$(REVISION_C2_SOURCE)/rtl/|$(REVISION_C1_SOURCE)/rtl/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=reset_phases"|' design_c2.json > $(REVISION_C2_START)/design.json
	sed 's|^design = .*|design = "$(REVISION_C2_START)/design.json"|' signoff/$(DESIGN)_c2.toml > $(REVISION_C2_START)/config.toml
	if signoff run $(REVISION_C2_START)/config.toml --only design,bench -j 3 \
		--out $(REVISION_C2)/signoff_start > $(REVISION_C2_START)/signoff.log 2>&1; then \
		cat $(REVISION_C2_START)/signoff.log; echo "the reset_phases run passes on revision C1's RTL"; exit 1; fi
	grep -h 'MISMATCH test=reset_phases .*$(REVISION_C2_START_FAULT)' $(REVISION_C2)/signoff_start/bench/run.test=reset_phases.log
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_C2_START)/signoff.log

bench-d1-start: $(REVISION_D1_BENCH)/applied $(REVISION_D_SOURCE)/applied
	rm -rf $(REVISION_D1_START)
	mkdir -p $(REVISION_D1_START)
	sed -e 's|$(REVISION_C2_SOURCE)/rtl/|$(REVISION_D_SOURCE)/rtl/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=reset_phases"|' design_d1.json > $(REVISION_D1_START)/design.json
	sed 's|^design = .*|design = "$(REVISION_D1_START)/design.json"|' signoff/$(DESIGN)_d1.toml > $(REVISION_D1_START)/config.toml
	if signoff run $(REVISION_D1_START)/config.toml --only design,bench -j 3 \
		--out $(REVISION_D1)/signoff_start > $(REVISION_D1_START)/signoff.log 2>&1; then \
		cat $(REVISION_D1_START)/signoff.log; echo "the reset_phases run passes on revision D's RTL"; exit 1; fi
	grep -h 'MISMATCH test=reset_phases .*$(REVISION_C2_START_FAULT)' $(REVISION_D1)/signoff_start/bench/run.test=reset_phases.log
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_D1_START)/signoff.log

# The same check seen to fail, with pix_valid reset to an unknown value in a copy
.PHONY: xcheck-c2-test
xcheck-c2-test: $(REVISION_C2_SOURCE)/applied
	python3 tests/cases/reset_value_unknown/make_case.py $(REVISION_C2_SOURCE)/rtl $(REVISION_C2_SOURCE)/xcheck_test/rtl
	! $(MAKE) --no-print-directory xcheck BUILD=$(REVISION_C2_SOURCE)/xcheck_test XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_C2_SOURCE)/xcheck_test/rtl/*.v)" > $(REVISION_C2_SOURCE)/xcheck_test/make.log 2>&1
	grep 'XCHECK FAIL' $(REVISION_C2_SOURCE)/xcheck_test/xcheck/xcheck.log
