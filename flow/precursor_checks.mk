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
