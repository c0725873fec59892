# Proofs that mutant 24 of the sign-off command's draw changes no output

RUN_FIFO_PROOF = $(BUILD)/run_fifo_proof
RUN_FIFO_PROOF_CASES = tests/cases/mutant_24_proof
RUN_FIFO_PROOF_FILES = formal/kit_models.v formal/run_order.v formal/lane_stream.sv formal/lane_fifo.sv \
	formal/lane_stream.sby formal/lane_fifo.sby

# Revision C's RTL and stepping C2's, which D1 and E1 share. Revision F's draw
# sets the mutant aside, so no proof is needed there.
RUN_FIFO_PROOF_RTL = c:rtl c2:$(REVISION_C2_SOURCE)/rtl

# run_fifo_proof_copies: folder, RTL folder, patches for the copies of run_fifo.v and row_decoder.v
define run_fifo_proof_copies
	rm -rf $(1)
	mkdir -p $(1)/changed
	cp $(2)/run_fifo.v $(2)/row_decoder.v $(1)/changed/
	for patch in $(3); do \
		patch -p1 -d $(1)/changed --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch >> $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$$patch does not apply to $(2)"; exit 1; }; \
	done
	if grep -E 'offset|fuzz' $(1)/patch.log; then echo "a patch applies to $(2) only with an offset or fuzz"; exit 1; fi
	python3 formal/proof_copies.py $(1)/changed/row_decoder.v $(2)/run_editor.v $(2)/expander.v \
		--fifo $(2)/run_fifo.v --changed $(1)/changed/run_fifo.v --out $(1)/copies > $(1)/copies.log
	cp $(2)/sram_1p_256x32.v $(RUN_FIFO_PROOF_FILES) $(1)/copies/
endef

# Mutant 24 holds the run FIFO's complete_next[0] at 0 whenever a row's first run is stored, and
# no bench run catches it. The lane stream proof shows that lane 0's decoder and editor hand the
# FIFO a run that starts a row exactly when no row is open. The run FIFO proof takes that order as
# given and shows that the FIFO and its changed copy, read by the expander, give the same outputs
# in every cycle. Codes, list reads, flushes, offsets and the output's ready are free, and scan_en
# is held at 0. The four lanes are instances of the same modules.
.PHONY: run-fifo-proof run-fifo-proof-tests
run-fifo-proof: $(REVISION_C2_SOURCE)/applied formal/proof_copies.py \
		formal/mutant_24.patch $(RUN_FIFO_PROOF_FILES)
	for item in $(RUN_FIFO_PROOF_RTL); do \
		name=$${item%%:*}; rtl=$${item#*:}; folder=$(RUN_FIFO_PROOF)/$$name; \
		$(MAKE) --no-print-directory run-fifo-proof-copies FOLDER=$$folder RTL=$$rtl PATCHES=formal/mutant_24.patch \
			|| exit 1; \
		(cd $$folder/copies && sby -f lane_stream.sby > ../lane_stream.log 2>&1) \
			|| { tail -20 $$folder/lane_stream.log; echo "revision $$name: the lane stream proof did not pass"; exit 1; }; \
		(cd $$folder/copies && sby -f lane_fifo.sby prove > ../lane_fifo.log 2>&1) \
			|| { tail -20 $$folder/lane_fifo.log; echo "revision $$name: the run FIFO proof did not pass"; exit 1; }; \
		echo "revision $$name: $$(grep -h 'DONE' $$folder/lane_stream.log | sed 's/.*\] //') lane stream," \
			"$$(grep -h 'DONE' $$folder/lane_fifo.log | sed 's/.*\] //') run FIFO"; \
	done

# Copies for one proof, as the targets above and below need them
.PHONY: run-fifo-proof-copies
run-fifo-proof-copies:
	test -n "$(FOLDER)" -a -n "$(RTL)" -a -n "$(PATCHES)" || { echo "FOLDER, RTL and PATCHES must be set"; exit 1; }
	$(call run_fifo_proof_copies,$(FOLDER),$(RTL),$(PATCHES))

# The proofs seen to fail: the same change on complete_next[1], which a one-run row behind
# another shows at in_ready, and a decoder whose fill rows do not start a row. Each must end
# with a trace, not with an error or a time-out.
run-fifo-proof-tests: formal/proof_copies.py $(RUN_FIFO_PROOF_FILES) $(RUN_FIFO_PROOF_CASES)/run_fifo.patch \
		$(RUN_FIFO_PROOF_CASES)/row_decoder.patch
	$(MAKE) --no-print-directory run-fifo-proof-copies FOLDER=$(RUN_FIFO_PROOF)/observable RTL=rtl \
		PATCHES=$(RUN_FIFO_PROOF_CASES)/run_fifo.patch
	! (cd $(RUN_FIFO_PROOF)/observable/copies && sby -f lane_fifo.sby trace > ../lane_fifo.log 2>&1)
	grep -h 'DONE (FAIL' $(RUN_FIFO_PROOF)/observable/lane_fifo.log
	grep -h 'failed assertion' $(RUN_FIFO_PROOF)/observable/lane_fifo.log
	$(MAKE) --no-print-directory run-fifo-proof-copies FOLDER=$(RUN_FIFO_PROOF)/fill_order RTL=rtl \
		PATCHES="formal/mutant_24.patch $(RUN_FIFO_PROOF_CASES)/row_decoder.patch"
	! (cd $(RUN_FIFO_PROOF)/fill_order/copies && sby -f lane_stream.sby > ../lane_stream.log 2>&1)
	grep -h 'DONE (FAIL' $(RUN_FIFO_PROOF)/fill_order/lane_stream.log
	grep -h 'failed assertion' $(RUN_FIFO_PROOF)/fill_order/lane_stream.log
