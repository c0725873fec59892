# The v_wait run: revision F's testbench with eco/v_wait_bench.patch, in a further copy

V_WAIT_BENCH = $(REVISION_F_SOURCE)/tb_v_wait
V_WAIT_BENCH_PATCH = eco/v_wait_bench.patch

.PHONY: revision-f-v-wait-bench bench-v-wait bench-v-wait-c2 cases-v-wait
revision-f-v-wait-bench: $(V_WAIT_BENCH)/tb.applied

$(V_WAIT_BENCH)/tb.sha: $(REVISION_F_SOURCE)/tb.applied revision-f-force
	mkdir -p $(@D)
	sha256sum $(REVISION_F_SOURCE)/tb/*.sv $(V_WAIT_BENCH_PATCH) > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(V_WAIT_BENCH)/tb.applied: $(V_WAIT_BENCH)/tb.sha
	rm -rf $(V_WAIT_BENCH)/tb $@
	mkdir -p $(V_WAIT_BENCH)/tb
	cp $(REVISION_F_SOURCE)/tb/*.sv $(V_WAIT_BENCH)/tb/
	patch -p1 -d $(V_WAIT_BENCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(V_WAIT_BENCH_PATCH) > $(V_WAIT_BENCH)/patch.log 2>&1 \
		|| { cat $(V_WAIT_BENCH)/patch.log; echo "$(V_WAIT_BENCH_PATCH) does not apply to revision F's testbench"; exit 1; }
	if grep -E 'offset|fuzz' $(V_WAIT_BENCH)/patch.log; then \
		echo "$(V_WAIT_BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	cat $(V_WAIT_BENCH)/patch.log
	touch $@

# Design description of one v_wait run: $(1) its folder, $(2) the RTL folder, $(3) the defines.
# Revision A's RTL takes none, so that neither it nor the bench has the STALL_COUNT_k registers.
v_wait_comma := ,
v_wait_empty :=
v_wait_space := $(v_wait_empty) $(v_wait_empty)
v_wait_defines = $(subst $(v_wait_space),$(v_wait_comma)$(v_wait_space),$(strip $(patsubst %,"%",$(1))))
define v_wait_design
	rm -rf $(1)
	mkdir -p $(1)
	grep -qx '  "STALL_COUNTERS"' design_f.json || { echo "design_f.json does not list STALL_COUNTERS alone"; exit 1; }
	sed -e 's|$(REVISION_F_SOURCE)/rtl/|$(2)/|' -e 's|$(REVISION_F_SOURCE)/tb/|$(V_WAIT_BENCH)/tb/|' \
		-e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": ["+test=v_wait"|' \
		-e 's|^  "STALL_COUNTERS"$$|  $(call v_wait_defines,$(3))|' design_f.json > $(1)/design.json
	grep -q '"$(2)/row_decoder.v"' $(1)/design.json
	grep -q '"$(V_WAIT_BENCH)/tb/care_area_decompressor_tb.sv"' $(1)/design.json
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/$(DESIGN)_f.toml > $(1)/config.toml
endef

# The v_wait run alone on revision F's RTL, or on the RTL in BENCH_V_WAIT_RTL with the defines in
# BENCH_V_WAIT_DEFINES. It fails while any measured row misses full rate, and prints every row's
# cycles and gap first.
BENCH_V_WAIT_RTL = $(REVISION_F_SOURCE)/rtl
BENCH_V_WAIT_DEFINES = STALL_COUNTERS
V_WAIT_RUN = $(REVISION_F_SOURCE)/v_wait
V_WAIT_LOG = $(REVISION_F)/signoff_v_wait/bench/run.test=v_wait.log

bench-v-wait: $(REVISION_F_SOURCE)/rtl.applied $(V_WAIT_BENCH)/tb.applied
	$(call v_wait_design,$(V_WAIT_RUN),$(BENCH_V_WAIT_RTL),$(BENCH_V_WAIT_DEFINES))
	status=0; signoff run $(V_WAIT_RUN)/config.toml --only design,bench -j 3 \
		--out $(REVISION_F)/signoff_v_wait > $(V_WAIT_RUN)/signoff.log 2>&1 || status=$$?; \
	grep -h 'FIGURE v_wait_row' $(V_WAIT_LOG); \
	grep -h 'MISMATCH' $(V_WAIT_LOG); \
	grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(V_WAIT_RUN)/signoff.log; \
	exit $$status

# The v_wait run on stepping C2's RTL must fail: without run ends the output stops at the group
# of a long H code's run while the V code after it waits for the reference walk, which the first
# measured row (row 2) shows. Only the row-cycles and row-gap checks may fail, and the bench may
# end only on its mismatch count.
V_WAIT_ON_C2 = $(REVISION_F_SOURCE)/v_wait_on_c2
V_WAIT_ON_C2_LOG = $(REVISION_F)/signoff_v_wait_on_c2/bench/run.test=v_wait.log
V_WAIT_FAULT = measured row [0-9]* (took [0-9]* core cycles for its 256 beats, specified 256|began [0-9]* core cycles after the row before it, specified 1)
V_WAIT_RUN_ENDS_FAULT = measured row 2 took [0-9]* core cycles for its 256 beats, specified 256

bench-v-wait-c2: $(REVISION_C2_SOURCE)/applied $(V_WAIT_BENCH)/tb.applied
	$(call v_wait_design,$(V_WAIT_ON_C2),$(REVISION_C2_SOURCE)/rtl,STALL_COUNTERS)
	if signoff run $(V_WAIT_ON_C2)/config.toml --only design,bench -j 3 \
		--out $(REVISION_F)/signoff_v_wait_on_c2 > $(V_WAIT_ON_C2)/signoff.log 2>&1; then \
		cat $(V_WAIT_ON_C2)/signoff.log; echo "the v_wait run passes on stepping C2's RTL"; exit 1; fi
	grep -h 'FIGURE v_wait_row' $(V_WAIT_ON_C2_LOG)
	grep -hE 'MISMATCH test=v_wait .*$(V_WAIT_RUN_ENDS_FAULT)' $(V_WAIT_ON_C2_LOG)
	if grep -h 'MISMATCH' $(V_WAIT_ON_C2_LOG) | grep -vE 'MISMATCH test=v_wait .*$(V_WAIT_FAULT)'; then \
		echo "the v_wait run fails on stepping C2's RTL for another reason"; exit 1; fi
	if grep -h 'BENCH FAIL' $(V_WAIT_ON_C2_LOG) | grep -vE '^BENCH FAIL v_wait: [0-9]+ mismatches(, stopping)?$$'; then \
		echo "the v_wait run ends on stepping C2's RTL for another reason"; exit 1; fi
	grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(V_WAIT_ON_C2)/signoff.log

# The case of the v_wait run
cases-v-wait:
	python3 tests/make_cases_v_wait.py
