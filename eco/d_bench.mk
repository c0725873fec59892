# Revision D's testbenches: its own, the locked one with eco/d_bench.patch in a
# copy, which revision D's sign-off runs, and the locked one unchanged

REVISION_D_BENCH = $(REVISION_D)/bench
REVISION_D_BENCH_PATCH = eco/d_bench.patch
REVISION_D_BENCH_CONFIG = signoff/$(DESIGN)_d.toml
REVISION_D_LOCKED_CONFIG = signoff/$(DESIGN)_d_locked.toml
REVISION_D_BENCH_MUTANT = $(REVISION_D)/bench_mutant

.PHONY: cases-d bench-d-own bench-d-locked bench-d-own-test signoff-d-bench-function

# Revision D's own cases (d_*)
cases-d:
	python3 tests/make_cases_d.py

$(REVISION_D_BENCH)/inputs.sha: $(REVISION_D_SOURCE)/applied revision-d-force
	mkdir -p $(@D)
	sha256sum $(REVISION_D_SOURCE)/tb/*.sv $(REVISION_D_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# The patch must apply exactly, as eco/c1.patch does
$(REVISION_D_BENCH)/applied: $(REVISION_D_BENCH)/inputs.sha
	rm -rf $(REVISION_D_BENCH)/tb $@
	mkdir -p $(REVISION_D_BENCH)/tb
	cp $(REVISION_D_SOURCE)/tb/*.sv $(REVISION_D_BENCH)/tb/
	patch -p1 -d $(REVISION_D_BENCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(REVISION_D_BENCH_PATCH) > $(REVISION_D_BENCH)/patch.log 2>&1 \
		|| { cat $(REVISION_D_BENCH)/patch.log; echo "$(REVISION_D_BENCH_PATCH) does not apply to revision D's testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(REVISION_D_BENCH)/patch.log; then \
		echo "$(REVISION_D_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(REVISION_D_BENCH)/patch.log
	touch $@

# Every run at 6.25 / 10.0 ns, the d_words case after the rate case
bench-d-own: $(REVISION_D_BENCH)/applied
	signoff run $(REVISION_D_BENCH_CONFIG) --only lock,design,bench -j 4 --out $(REVISION_D)/signoff/bench_own
	grep -h 'FIGURE words' $(REVISION_D)/signoff/bench_own/bench/run.*then=d_words*.log

# The locked testbench on revision D's RTL, unchanged. Its fabric clock runs at
# 10:7 of the core clock, which signoff/pending records.
bench-d-locked: $(REVISION_D_SOURCE)/applied
	signoff run $(REVISION_D_LOCKED_CONFIG) --only lock,design,bench -j 4 --out $(REVISION_D)/signoff/bench_locked

# Seen to fail: the stream side takes a beat only while its skid is empty, which halves the
# input rate. The workload run still gives 32 pixels a cycle, and the d_words rows must fail.
REVISION_D_BENCH_FAULT = s/ready <= core_ready \& (load <= 3'd1);/ready <= core_ready \& (load == 3'd0);/
bench-d-own-test: $(REVISION_D_BENCH)/applied
	rm -rf $(REVISION_D_BENCH_MUTANT)
	mkdir -p $(REVISION_D_BENCH_MUTANT)/rtl
	cp $(REVISION_D_SOURCE)/rtl/*.v $(REVISION_D_BENCH_MUTANT)/rtl/
	sed -i "$(REVISION_D_BENCH_FAULT)" $(REVISION_D_BENCH_MUTANT)/rtl/stream_steering.v
	! cmp -s $(REVISION_D_SOURCE)/rtl/stream_steering.v $(REVISION_D_BENCH_MUTANT)/rtl/stream_steering.v
	sed -e 's|$(REVISION_D_SOURCE)/rtl/|$(REVISION_D_BENCH_MUTANT)/rtl/|' -e '/"+test=/d' \
		-e 's|"plusargs": \[|"plusargs": ["+test=d_words"|' design_d.json > $(REVISION_D_BENCH_MUTANT)/design.json
	sed 's|^design = .*|design = "$(REVISION_D_BENCH_MUTANT)/design.json"|' $(REVISION_D_BENCH_CONFIG) \
		> $(REVISION_D_BENCH_MUTANT)/config.toml
	if signoff run $(REVISION_D_BENCH_MUTANT)/config.toml --only design,bench -j 4 \
		--out $(REVISION_D_BENCH_MUTANT)/signoff > $(REVISION_D_BENCH_MUTANT)/signoff.log 2>&1; then \
		cat $(REVISION_D_BENCH_MUTANT)/signoff.log; echo "revision D's bench passes with the input at half rate"; exit 1; fi
	grep -h 'MISMATCH test=d_words .* words: ' $(REVISION_D_BENCH_MUTANT)/signoff/bench/run.test=d_words.log
	grep -E '^(PASS|FAIL|ERROR) ' $(REVISION_D_BENCH_MUTANT)/signoff.log

# Bench, mutants and coverage of revision D's RTL with its own testbench, outside CI
signoff-d-bench-function: $(REVISION_D_BENCH)/applied
	signoff run $(REVISION_D_BENCH_CONFIG) --only design,bench,mutants,coverage -j 4 \
		--out $(REVISION_D)/signoff/function_own
