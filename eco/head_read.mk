# The head_read run: the after_burst runs' testbench with eco/head_read_bench.patch, in a further
# copy. Each case is one run of one build; every beat and the error counters are compared with the
# model (tests/make_cases_head_read.py).

HEAD_READ_BENCH = $(REVISION_F_SOURCE)/tb_head_read
HEAD_READ_BENCH_PATCH = eco/head_read_bench.patch
HEAD_READ_CASES = head_read head_read_blank head_read_shifts head_read_swapped head_read_random head_read_random_2
# The cases that release 1.9's RTL fails; head_read_random_2 passes on it
HEAD_READ_1_9_FAILS = head_read head_read_blank head_read_shifts head_read_swapped head_read_random

.PHONY: head-read-bench bench-head-read bench-head-read-run-ends bench-head-read-b1-shares bench-head-read-1-9 \
	head-read-run cases-head-read
head-read-bench: $(HEAD_READ_BENCH)/tb.applied

$(HEAD_READ_BENCH)/tb.sha: $(AFTER_BURST_BENCH)/tb.applied revision-f-force
	mkdir -p $(@D)
	sha256sum $(AFTER_BURST_BENCH)/tb/*.sv $(HEAD_READ_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(HEAD_READ_BENCH)/tb.applied: $(HEAD_READ_BENCH)/tb.sha
	rm -rf $(HEAD_READ_BENCH)/tb $@
	mkdir -p $(HEAD_READ_BENCH)/tb
	cp $(AFTER_BURST_BENCH)/tb/*.sv $(HEAD_READ_BENCH)/tb/
	patch -p1 -d $(HEAD_READ_BENCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(HEAD_READ_BENCH_PATCH) > $(HEAD_READ_BENCH)/patch.log 2>&1 \
		|| { cat $(HEAD_READ_BENCH)/patch.log; echo "$(HEAD_READ_BENCH_PATCH) does not apply to the after_burst runs' testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(HEAD_READ_BENCH)/patch.log; then \
		echo "$(HEAD_READ_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(HEAD_READ_BENCH)/patch.log
	touch $@

# Design description of one run: $(1) its folder, $(2) the RTL folder, $(3) the defines
HEAD_READ_PLUSARGS = $(subst $(v_wait_space),$(v_wait_comma)$(v_wait_space),$(patsubst %,"+test=%",$(HEAD_READ_CASES)))
define head_read_design
	rm -rf $(1)
	mkdir -p $(1)
	grep -qx '  "STALL_COUNTERS"' design_f.json || { echo "design_f.json does not list STALL_COUNTERS alone"; exit 1; }
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(2)/|' -e 's|$(REVISION_F_SOURCE)/tb/|$(HEAD_READ_BENCH)/tb/|' \
		-e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": [$(HEAD_READ_PLUSARGS)|' \
		-e 's|^  "STALL_COUNTERS"$$|  $(call v_wait_defines,$(3))|' design_f.json > $(1)/design.json
	grep -q '"$(2)/row_decoder.v"' $(1)/design.json
	grep -q '"$(HEAD_READ_BENCH)/tb/care_area_decompressor_tb.sv"' $(1)/design.json
	for name in $(HEAD_READ_CASES); do grep -q "\"+test=$$name\"" $(1)/design.json || exit 1; done
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/$(DESIGN)_f.toml > $(1)/config.toml
endef

# The cases on the RTL in HEAD_READ_RTL with the defines in HEAD_READ_DEFINES, into HEAD_READ_OUT.
# It fails where any case fails, and prints each case's first mismatches and end first.
HEAD_READ_RTL = $(REVISION_F_SOURCE)/rtl
HEAD_READ_DEFINES = STALL_COUNTERS
HEAD_READ_OUT = $(REVISION_F)/signoff_head_read

head-read-run: $(HEAD_READ_BENCH)/tb.applied
	$(call head_read_design,$(HEAD_READ_OUT)/design_files,$(HEAD_READ_RTL),$(HEAD_READ_DEFINES))
	status=0; signoff run $(HEAD_READ_OUT)/design_files/config.toml --only design,bench -j 3 \
		--out $(HEAD_READ_OUT)/signoff > $(HEAD_READ_OUT)/signoff.log 2>&1 || status=$$?; \
	for name in $(HEAD_READ_CASES); do \
		log=$(HEAD_READ_OUT)/signoff/bench/run.test=$$name.log; \
		test -f $$log || { echo "no log of the $$name case"; status=1; continue; }; \
		grep -h 'MISMATCH' $$log | head -3; grep -h '^BENCH ' $$log | sed "s|^|$$name: |"; \
	done; \
	grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(HEAD_READ_OUT)/signoff.log; \
	exit $$status

# Revision F's RTL, and A's with run ends, which B and B1 share (bench-after-burst-b1-shares)
bench-head-read: $(REVISION_F_SOURCE)/rtl.applied
	$(MAKE) head-read-run

bench-head-read-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	$(MAKE) head-read-run HEAD_READ_RTL=$(RUN_ENDS_SOURCE)/rtl HEAD_READ_DEFINES= \
		HEAD_READ_OUT=$(RUN_ENDS)/signoff_head_read

# The run on release 1.9's A, without eco/head_read.patch, must fail: the cases above give wrong
# pixels, and each ends on its mismatches alone.
HEAD_READ_1_9 = $(RUN_ENDS)/source_1_9
HEAD_READ_1_9_PATCHES = $(filter-out eco/head_read.patch,$(RUN_ENDS_PATCHES))
HEAD_READ_1_9_OUT = $(RUN_ENDS)/signoff_head_read_1_9

bench-head-read-1-9: $(HEAD_READ_BENCH)/tb.applied
	test "$(words $(HEAD_READ_1_9_PATCHES))" = "$$(( $(words $(RUN_ENDS_PATCHES)) - 1 ))"
	rm -rf $(HEAD_READ_1_9)
	mkdir -p $(HEAD_READ_1_9)/rtl
	cp rtl/*.v $(HEAD_READ_1_9)/rtl/
	for patch in $(HEAD_READ_1_9_PATCHES); do \
		patch -p1 -d $(HEAD_READ_1_9) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(HEAD_READ_1_9)/patch.log 2>&1 \
			|| { cat $(HEAD_READ_1_9)/patch.log; echo "$$patch does not apply in turn to rtl/"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(HEAD_READ_1_9)/patch.log; then echo "a patch applies only with an offset or fuzz"; exit 1; fi
	if $(MAKE) head-read-run HEAD_READ_RTL=$(HEAD_READ_1_9)/rtl HEAD_READ_DEFINES= \
		HEAD_READ_OUT=$(HEAD_READ_1_9_OUT) > $(HEAD_READ_1_9)/run.log 2>&1; then \
		cat $(HEAD_READ_1_9)/run.log; echo "the head_read run passes on release 1.9's A"; exit 1; fi
	for name in $(HEAD_READ_1_9_FAILS); do \
		log=$(HEAD_READ_1_9_OUT)/signoff/bench/run.test=$$name.log; \
		grep -hE "^MISMATCH test=$$name .*: row [0-9]+ beat [0-9]+: lane [0-3] pixel [0-9]+ expected [0-9]+ got [0-9]+$$" $$log \
			> $(HEAD_READ_1_9)/$$name.pixels || { echo "the $$name case gives no wrong pixel on release 1.9's A"; exit 1; }; \
		head -1 $(HEAD_READ_1_9)/$$name.pixels; \
		if grep -h 'BENCH FAIL' $$log | grep -vE "^BENCH FAIL $$name: [0-9]+ mismatches(, stopping)?$$"; then \
			echo "the $$name case ends on release 1.9's A for another reason"; exit 1; fi; \
	done

# The cases
cases-head-read:
	python3 tests/make_cases_head_read.py

# Sign-off's control mutant 100 inverts bit 0 of a constant of the head read's restart mask in
# one lane, which the locked testbench does not see. The head_read run must fail on each such
# change, made in every lane: the mask that drops the head read of list 0 (head_read,
# head_read_swapped), and the one that lets a read of the reference through (head_read_random).
HEAD_READ_MUTANTS = $(RUN_ENDS)/head_read_mutants
HEAD_READ_MASK = (ref_select ? 2'b01 : 2'b10)
HEAD_READ_MUTANT_1 = (ref_select ? 2'b00 : 2'b10)
HEAD_READ_MUTANT_2 = (ref_select ? 2'b01 : 2'b11)

.PHONY: bench-head-read-mutants
bench-head-read-mutants: $(RUN_ENDS_SOURCE)/rtl.applied $(HEAD_READ_BENCH)/tb.applied
	for number in 1 2; do \
		folder=$(HEAD_READ_MUTANTS)/$$number; \
		rm -rf $$folder; mkdir -p $$folder/rtl; cp $(RUN_ENDS_SOURCE)/rtl/*.v $$folder/rtl/; \
		test "$$(grep -cF "$(HEAD_READ_MASK)" $$folder/rtl/row_decoder.v)" = 1 || { echo "the head read's mask is not in row_decoder.v once"; exit 1; }; \
		if [ $$number = 1 ]; then mutant="$(HEAD_READ_MUTANT_1)"; else mutant="$(HEAD_READ_MUTANT_2)"; fi; \
		sed -i "s/$(HEAD_READ_MASK)/$$mutant/" $$folder/rtl/row_decoder.v; \
		grep -qF "$$mutant" $$folder/rtl/row_decoder.v || exit 1; \
		if $(MAKE) head-read-run HEAD_READ_RTL=$$folder/rtl HEAD_READ_DEFINES= HEAD_READ_OUT=$$folder/out > $$folder/run.log 2>&1; then \
			cat $$folder/run.log; echo "the head_read run passes with $$mutant"; exit 1; fi; \
		grep -hE "^MISMATCH test=head_read[a-z_0-9]* .*: row [0-9]+ beat [0-9]+: lane [0-3] pixel [0-9]+ expected [0-9]+ got [0-9]+$$" \
			$$folder/out/signoff/bench/run.test=*.log > $$folder/pixels.txt || { echo "no wrong pixel with $$mutant"; exit 1; }; \
		head -2 $$folder/pixels.txt; \
	done
