# Revision F's RTL and testbench: revision C1's RTL with eco/f.patch, eco/f_full_rate.patch and
# eco/row_start.patch in turn, and stepping C2's testbench with eco/f_bench.patch, in copies. The
# strided walk of A, B and B1 takes E's outline past its utilization target (run mend-01).


REVISION_F = $(BUILD)/revision_f
REVISION_F_SOURCE = $(REVISION_F)/source
REVISION_F_PATCH = eco/f.patch eco/f_full_rate.patch eco/strided_walk.patch eco/row_start.patch eco/unused_bits.patch eco/burst_start.patch eco/head_read.patch

.PHONY: revision-f-rtl revision-f-force
revision-f-rtl: $(REVISION_F_SOURCE)/rtl.applied
revision-f-force:

$(REVISION_F_SOURCE)/rtl.sha: $(REVISION_C1_SOURCE)/applied revision-f-force
	mkdir -p $(@D)
	sha256sum $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_F_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# The patch must apply exactly, as eco/c2.patch does
$(REVISION_F_SOURCE)/rtl.applied: $(REVISION_F_SOURCE)/rtl.sha
	rm -rf $(REVISION_F_SOURCE)/rtl $@
	mkdir -p $(REVISION_F_SOURCE)/rtl
	cp $(REVISION_C1_SOURCE)/rtl/*.v $(REVISION_F_SOURCE)/rtl/
	rm -f $(REVISION_F_SOURCE)/rtl_patch.log
	for patch in $(REVISION_F_PATCH); do \
		patch -p1 -d $(REVISION_F_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(REVISION_F_SOURCE)/rtl_patch.log 2>&1 \
			|| { cat $(REVISION_F_SOURCE)/rtl_patch.log; echo "$$patch does not apply in turn to revision C1's RTL"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(REVISION_F_SOURCE)/rtl_patch.log; then \
		echo "$(REVISION_F_PATCH) apply only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_F_SOURCE)/rtl_patch.log
	touch $@

# Revision F's testbench: stepping C2's with eco/f_bench.patch, in a copy
REVISION_F_BENCH_PATCH = eco/f_bench.patch

.PHONY: revision-f-bench bench-f bench-f-c2 xcheck-f xcheck-f-test
revision-f-bench: $(REVISION_F_SOURCE)/tb.applied

$(REVISION_F_SOURCE)/tb.sha: $(REVISION_C2_SOURCE)/applied revision-f-force
	mkdir -p $(@D)
	sha256sum $(REVISION_C2_SOURCE)/tb/*.sv $(REVISION_F_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(REVISION_F_SOURCE)/tb.applied: $(REVISION_F_SOURCE)/tb.sha
	rm -rf $(REVISION_F_SOURCE)/tb $@
	mkdir -p $(REVISION_F_SOURCE)/tb
	cp $(REVISION_C2_SOURCE)/tb/*.sv $(REVISION_F_SOURCE)/tb/
	patch -p1 -d $(REVISION_F_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(REVISION_F_BENCH_PATCH) > $(REVISION_F_SOURCE)/tb_patch.log 2>&1 \
		|| { cat $(REVISION_F_SOURCE)/tb_patch.log; echo "$(REVISION_F_BENCH_PATCH) does not apply to stepping C2's testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(REVISION_F_SOURCE)/tb_patch.log; then \
		echo "$(REVISION_F_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_F_SOURCE)/tb_patch.log
	touch $@

# Lock, design and every run of revision F's testbench
bench-f: $(REVISION_F_SOURCE)/rtl.applied $(REVISION_F_SOURCE)/tb.applied
	signoff run signoff/$(DESIGN)_f.toml --only lock,design,bench -j 3 --out $(REVISION_F)/signoff_bench

# The discards run on stepping C2's RTL must fail: there a core reset leaves the discard counters
# at a count that no discard since the reset made
REVISION_F_ON_C2 = $(REVISION_F_SOURCE)/on_c2
REVISION_F_ON_C2_FAULT = DISCARDS reads [1-9][0-9]* in the first cycle after the core reset, expected 0
bench-f-c2: $(REVISION_C2_SOURCE)/applied $(REVISION_F_SOURCE)/tb.applied
	rm -rf $(REVISION_F_ON_C2)
	mkdir -p $(REVISION_F_ON_C2)
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(REVISION_C2_SOURCE)/rtl/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=discards"|' design_f.json > $(REVISION_F_ON_C2)/design.json
	sed 's|^design = .*|design = "$(REVISION_F_ON_C2)/design.json"|' signoff/$(DESIGN)_f.toml > $(REVISION_F_ON_C2)/config.toml
	if signoff run $(REVISION_F_ON_C2)/config.toml --only design,bench -j 3 \
		--out $(REVISION_F)/signoff_on_c2 > $(REVISION_F_ON_C2)/signoff.log 2>&1; then \
		cat $(REVISION_F_ON_C2)/signoff.log; echo "the discards run passes on stepping C2's RTL"; exit 1; fi
	grep -h 'MISMATCH test=discards .*$(REVISION_F_ON_C2_FAULT)' $(REVISION_F)/signoff_on_c2/bench/run.test=discards.log
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_F_ON_C2)/signoff.log

# The long_h run on stepping C2's RTL must fail: there the output stops before the group of a
# long H code's run while the V code after it waits for the reference walk. Any other mismatch
# fails the target, so that only the row-cycles and row-gap checks can account for the failed run.
REVISION_F_LONG_H_ON_C2 = $(REVISION_F_SOURCE)/long_h_on_c2
REVISION_F_LONG_H_LOG = $(REVISION_F)/signoff_long_h_on_c2/bench/run.test=long_h.log
REVISION_F_LONG_H_FAULT = measured row [0-9]* (took [0-9]* core cycles for its 256 beats, specified 256|began [0-9]* core cycles after the row before it, specified 1)

.PHONY: bench-f-long-h-c2
bench-f-long-h-c2: $(REVISION_C2_SOURCE)/applied $(REVISION_F_SOURCE)/tb.applied
	rm -rf $(REVISION_F_LONG_H_ON_C2)
	mkdir -p $(REVISION_F_LONG_H_ON_C2)
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(REVISION_C2_SOURCE)/rtl/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=long_h"|' design_f.json > $(REVISION_F_LONG_H_ON_C2)/design.json
	sed 's|^design = .*|design = "$(REVISION_F_LONG_H_ON_C2)/design.json"|' signoff/$(DESIGN)_f.toml > $(REVISION_F_LONG_H_ON_C2)/config.toml
	if signoff run $(REVISION_F_LONG_H_ON_C2)/config.toml --only design,bench -j 3 \
		--out $(REVISION_F)/signoff_long_h_on_c2 > $(REVISION_F_LONG_H_ON_C2)/signoff.log 2>&1; then \
		cat $(REVISION_F_LONG_H_ON_C2)/signoff.log; echo "the long_h run passes on stepping C2's RTL"; exit 1; fi
	grep -h 'FIGURE long_h_row' $(REVISION_F_LONG_H_LOG)
	grep -hE 'MISMATCH test=long_h .*$(REVISION_F_LONG_H_FAULT)' $(REVISION_F_LONG_H_LOG)
	if grep -h 'MISMATCH' $(REVISION_F_LONG_H_LOG) | grep -vE 'MISMATCH test=long_h .*$(REVISION_F_LONG_H_FAULT)'; then \
		echo "the long_h run fails on stepping C2's RTL for another reason"; exit 1; fi
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_F_LONG_H_ON_C2)/signoff.log

# The full_rate_open run alone on revision F's RTL, or on the RTL in BENCH_F_RTL. It fails while
# any of its measured rows misses full rate, and prints every row's cycles and gap first.
BENCH_F_RTL = $(REVISION_F_SOURCE)/rtl
REVISION_F_FULL_RATE_OPEN = $(REVISION_F_SOURCE)/full_rate_open
REVISION_F_FULL_RATE_OPEN_LOG = $(REVISION_F)/signoff_full_rate_open/bench/run.test=full_rate_open.log

.PHONY: bench-f-full-rate-open
bench-f-full-rate-open: $(REVISION_F_SOURCE)/rtl.applied $(REVISION_F_SOURCE)/tb.applied
	rm -rf $(REVISION_F_FULL_RATE_OPEN)
	mkdir -p $(REVISION_F_FULL_RATE_OPEN)
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(BENCH_F_RTL)/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=full_rate_open"|' design_f.json > $(REVISION_F_FULL_RATE_OPEN)/design.json
	sed 's|^design = .*|design = "$(REVISION_F_FULL_RATE_OPEN)/design.json"|' signoff/$(DESIGN)_f.toml > $(REVISION_F_FULL_RATE_OPEN)/config.toml
	status=0; signoff run $(REVISION_F_FULL_RATE_OPEN)/config.toml --only design,bench -j 3 \
		--out $(REVISION_F)/signoff_full_rate_open > $(REVISION_F_FULL_RATE_OPEN)/signoff.log 2>&1 || status=$$?; \
	grep -h 'FIGURE full_rate_open_row' $(REVISION_F_FULL_RATE_OPEN_LOG); \
	grep -h 'MISMATCH' $(REVISION_F_FULL_RATE_OPEN_LOG); \
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_F_FULL_RATE_OPEN)/signoff.log; \
	exit $$status

# Four-state reset check on revision F's RTL, and the same check seen to fail with pix_valid
# reset to an unknown value in a copy
xcheck-f: $(REVISION_F_SOURCE)/rtl.applied
	$(MAKE) --no-print-directory xcheck BUILD=$(REVISION_F_SOURCE) XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_F_SOURCE)/rtl/*.v)"

xcheck-f-test: $(REVISION_F_SOURCE)/rtl.applied
	python3 tests/cases/reset_value_unknown/make_case.py $(REVISION_F_SOURCE)/rtl $(REVISION_F_SOURCE)/xcheck_test/rtl
	! $(MAKE) --no-print-directory xcheck BUILD=$(REVISION_F_SOURCE)/xcheck_test XCHECK_DEFINES=STALL_COUNTERS \
		RTL_FILES="$$(echo $(REVISION_F_SOURCE)/xcheck_test/rtl/*.v)" > $(REVISION_F_SOURCE)/xcheck_test/make.log 2>&1
	grep 'XCHECK FAIL' $(REVISION_F_SOURCE)/xcheck_test/xcheck/xcheck.log

# The case of revision F's discards run
.PHONY: cases-discards
cases-discards:
	python3 tests/make_cases_discards.py

# The case of revision F's long_h run
.PHONY: cases-long-h
cases-long-h:
	python3 tests/make_cases_long_h.py

# The case of revision F's full_rate_open run
.PHONY: cases-full-rate-open
cases-full-rate-open:
	python3 tests/make_cases_full_rate_open.py
