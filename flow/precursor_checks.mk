# function checks of release 1.2's clock recovery fix (eco/precursor) at RTL
.PHONY: precursor-bench precursor-bench-lane precursor-bench-top precursor-acquire precursor-acquire-1.1

precursor-bench: precursor-bench-lane precursor-bench-top precursor-acquire

precursor-bench-lane: precursor-src
	$(SIGNOFF) run signoff/rxeq_lane_precursor.toml --only lock,design,bench,coverage --out build/checks/rxeq_lane_precursor.bench -j $(THREADS)

precursor-bench-top: precursor-src
	$(SIGNOFF) run signoff/rxeq_top_precursor.toml --only lock,design,bench,coverage --out build/checks/rxeq_top_precursor.bench -j $(THREADS)

# the tile bench's acquisition over eight alignments of its data, on time
# and at the latest landing, and the tracking runs with the phase step
precursor-acquire: precursor-src
	bash tests/precursor/run.sh build/precursor_acquire build/precursor/src/rtl

# release 1.1's RTL with release 1.2's bench, a run that must fail
precursor-acquire-1.1: precursor-src linkfix-src
	bash tests/precursor/run.sh build/precursor_acquire_1.1 build/linkfix/src/rtl; test $$? = 3

# release 1.2's error bits against the specification's LMS error, proved
# on the patched units; release 1.1's units must fail it (formal/precursor_error.sby)
PRECURSOR_ERROR_PROOF := build/formal/precursor_error
.PHONY: precursor-error-proof

PRECURSOR_ERROR_TASKS := $(foreach i,$(shell seq 0 23),release_1_2_symbol_$(i)) release_1_1_symbol_5 release_1_1_symbol_23

precursor-error-proof: precursor-src linkfix-src
	rm -rf $(PRECURSOR_ERROR_PROOF)_release_1_*
	mkdir -p $(dir $(PRECURSOR_ERROR_PROOF))
	@status=0; sby -f -j $(FORMAL_JOBS) --prefix $(PRECURSOR_ERROR_PROOF) formal/precursor_error.sby > $(PRECURSOR_ERROR_PROOF).log 2>&1 || status=1; \
	for task in $(PRECURSOR_ERROR_TASKS); do \
		echo "precursor-error-proof: $$task $$(cat $(PRECURSOR_ERROR_PROOF)_$$task/status 2>/dev/null || echo 'NO STATUS')"; \
	done; \
	if [ $$status -ne 0 ]; then echo "precursor-error-proof: a task did not end as expected (log in $(PRECURSOR_ERROR_PROOF).log)"; exit 1; fi
	@test $$(cat $(PRECURSOR_ERROR_PROOF)_release_1_*/status | wc -l) = 26 || { echo "precursor-error-proof: not every task has a status"; exit 1; }
	@echo "precursor-error-proof: release 1.2 proves on every symbol and release 1.1 fails, as expected"
