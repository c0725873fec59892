# The after_burst runs: the v_wait run's testbench with eco/after_burst_bench.patch, in a further copy

AFTER_BURST_BENCH = $(REVISION_F_SOURCE)/tb_after_burst
AFTER_BURST_BENCH_PATCH = eco/after_burst_bench.patch

.PHONY: after-burst-bench bench-after-burst bench-after-burst-run-ends bench-after-burst-1-8 bench-after-burst-b1-shares \
	bench-after-burst-near bench-after-burst-near-run-ends cases-after-burst cases-after-burst-test
after-burst-bench: $(AFTER_BURST_BENCH)/tb.applied

$(AFTER_BURST_BENCH)/tb.sha: $(V_WAIT_BENCH)/tb.applied revision-f-force
	mkdir -p $(@D)
	sha256sum $(V_WAIT_BENCH)/tb/*.sv $(AFTER_BURST_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(AFTER_BURST_BENCH)/tb.applied: $(AFTER_BURST_BENCH)/tb.sha
	rm -rf $(AFTER_BURST_BENCH)/tb $@
	mkdir -p $(AFTER_BURST_BENCH)/tb
	cp $(V_WAIT_BENCH)/tb/*.sv $(AFTER_BURST_BENCH)/tb/
	patch -p1 -d $(AFTER_BURST_BENCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(AFTER_BURST_BENCH_PATCH) > $(AFTER_BURST_BENCH)/patch.log 2>&1 \
		|| { cat $(AFTER_BURST_BENCH)/patch.log; echo "$(AFTER_BURST_BENCH_PATCH) does not apply to the v_wait run's testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(AFTER_BURST_BENCH)/patch.log; then \
		echo "$(AFTER_BURST_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(AFTER_BURST_BENCH)/patch.log
	touch $@

# Design description of one run: $(1) its folder, $(2) the RTL folder, $(3) the defines, $(4) the case
define after_burst_design
	rm -rf $(1)
	mkdir -p $(1)
	grep -qx '  "STALL_COUNTERS"' design_f.json || { echo "design_f.json does not list STALL_COUNTERS alone"; exit 1; }
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(2)/|' -e 's|$(REVISION_F_SOURCE)/tb/|$(AFTER_BURST_BENCH)/tb/|' \
		-e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": ["+test=$(4)"|' \
		-e 's|^  "STALL_COUNTERS"$$|  $(call v_wait_defines,$(3))|' design_f.json > $(1)/design.json
	grep -q '"$(2)/row_decoder.v"' $(1)/design.json
	grep -q '"$(AFTER_BURST_BENCH)/tb/care_area_decompressor_tb.sv"' $(1)/design.json
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/$(DESIGN)_f.toml > $(1)/config.toml
endef

# One run of case AFTER_BURST_CASE on the RTL in AFTER_BURST_RTL with the defines in
# AFTER_BURST_DEFINES, into AFTER_BURST_OUT. It fails while any measured row misses full rate, and
# prints every row's cycles and gap first.
AFTER_BURST_CASE = after_burst
AFTER_BURST_RTL = $(REVISION_F_SOURCE)/rtl
AFTER_BURST_DEFINES = STALL_COUNTERS
AFTER_BURST_OUT = $(REVISION_F)/signoff_after_burst
AFTER_BURST_LOG = $(AFTER_BURST_OUT)/bench/run.test=$(AFTER_BURST_CASE).log

.PHONY: after-burst-run
after-burst-run: $(AFTER_BURST_BENCH)/tb.applied
	$(call after_burst_design,$(AFTER_BURST_OUT)/design_files,$(AFTER_BURST_RTL),$(AFTER_BURST_DEFINES),$(AFTER_BURST_CASE))
	status=0; signoff run $(AFTER_BURST_OUT)/design_files/config.toml --only design,bench -j 3 \
		--out $(AFTER_BURST_OUT)/signoff > $(AFTER_BURST_OUT)/signoff.log 2>&1 || status=$$?; \
	grep -h 'FIGURE $(AFTER_BURST_CASE)_row' $(AFTER_BURST_OUT)/signoff/bench/run.test=$(AFTER_BURST_CASE).log; \
	grep -h 'MISMATCH' $(AFTER_BURST_OUT)/signoff/bench/run.test=$(AFTER_BURST_CASE).log; \
	grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(AFTER_BURST_OUT)/signoff.log; \
	exit $$status

# Revision F's RTL, and A's with run ends, which B shares. B1 differs from A only in the register
# handshake and resets, which the check below holds it to.
AFTER_BURST_SHARED = code_buffer.v row_decoder.v run_editor.v run_fifo.v expander.v offset_input.v pixel_pipeline.v output_stage.v

bench-after-burst: $(REVISION_F_SOURCE)/rtl.applied
	$(MAKE) after-burst-run

bench-after-burst-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	$(MAKE) after-burst-run AFTER_BURST_RTL=$(RUN_ENDS_SOURCE)/rtl AFTER_BURST_DEFINES= \
		AFTER_BURST_OUT=$(RUN_ENDS)/signoff_after_burst

bench-after-burst-b1-shares: $(RUN_ENDS_SOURCE)/rtl.applied
	$(RUN_ENDS_MAKE) revision-b1-source
	for file in $(AFTER_BURST_SHARED); do \
		cmp $(RUN_ENDS_SOURCE)/rtl/$$file $(RUN_ENDS)/revision_b1/source/rtl/$$file \
			|| { echo "B1's $$file is not A's with run ends"; exit 1; }; \
	done

# The listed miss: H codes that land 109 to 133 columns in, then V(0), after a burst
bench-after-burst-near: $(REVISION_F_SOURCE)/rtl.applied
	$(MAKE) after-burst-run AFTER_BURST_CASE=after_burst_near AFTER_BURST_OUT=$(REVISION_F)/signoff_after_burst_near

bench-after-burst-near-run-ends: $(RUN_ENDS_SOURCE)/rtl.applied
	$(MAKE) after-burst-run AFTER_BURST_CASE=after_burst_near AFTER_BURST_RTL=$(RUN_ENDS_SOURCE)/rtl \
		AFTER_BURST_DEFINES= AFTER_BURST_OUT=$(RUN_ENDS)/signoff_after_burst_near

# The after_burst run on release 1.8's A, without eco/unused_bits.patch and eco/burst_start.patch,
# must fail: rows that start with V(0) after a burst begin 6 cycles after the row before. Only
# the row-cycles and row-gap checks may fail, and the bench may end only on its mismatch count.
AFTER_BURST_1_8 = $(RUN_ENDS)/source_1_8
AFTER_BURST_1_8_PATCHES = eco/a_full_rate.patch eco/strided_walk.patch eco/row_start.patch
AFTER_BURST_1_8_LOG = $(RUN_ENDS)/signoff_after_burst_1_8/signoff/bench/run.test=after_burst.log
AFTER_BURST_1_8_FAULT = measured row [0-9]* began 6 core cycles after the row before it, specified 1

bench-after-burst-1-8: $(AFTER_BURST_BENCH)/tb.applied
	rm -rf $(AFTER_BURST_1_8)
	mkdir -p $(AFTER_BURST_1_8)/rtl
	cp rtl/*.v $(AFTER_BURST_1_8)/rtl/
	for patch in $(AFTER_BURST_1_8_PATCHES); do \
		patch -p1 -d $(AFTER_BURST_1_8) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(AFTER_BURST_1_8)/patch.log 2>&1 \
			|| { cat $(AFTER_BURST_1_8)/patch.log; echo "$$patch does not apply in turn to rtl/"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(AFTER_BURST_1_8)/patch.log; then echo "a patch applies only with an offset or fuzz"; exit 1; fi
	if $(MAKE) after-burst-run AFTER_BURST_RTL=$(AFTER_BURST_1_8)/rtl AFTER_BURST_DEFINES= \
		AFTER_BURST_OUT=$(RUN_ENDS)/signoff_after_burst_1_8 > $(AFTER_BURST_1_8)/run.log 2>&1; then \
		cat $(AFTER_BURST_1_8)/run.log; echo "the after_burst run passes on release 1.8's A"; exit 1; fi
	grep -h 'FIGURE after_burst_row' $(AFTER_BURST_1_8_LOG)
	grep -hE 'MISMATCH test=after_burst .*$(AFTER_BURST_1_8_FAULT)' $(AFTER_BURST_1_8_LOG)
	if grep -h 'MISMATCH' $(AFTER_BURST_1_8_LOG) | grep -vE 'MISMATCH test=after_burst .*$(V_WAIT_FAULT)'; then \
		echo "the after_burst run fails on release 1.8's A for another reason"; exit 1; fi
	if grep -h 'BENCH FAIL' $(AFTER_BURST_1_8_LOG) | grep -vE '^BENCH FAIL after_burst: [0-9]+ mismatches(, stopping)?$$'; then \
		echo "the after_burst run ends on release 1.8's A for another reason"; exit 1; fi

# The cases, and the generator's condition check on inputs that break the conditions
cases-after-burst:
	python3 tests/make_cases_after_burst.py

cases-after-burst-test:
	python3 tests/make_cases_after_burst.py --self-test
