# clock recovery on any data (section Clock recovery on any data of the
# specification), on the lane model; each target prints its figures and
# fails when a start, run or stable point fails the requirement
LOCK_PROCESSES ?= 12
LOCK := $(PYTHON) model/lock.py
LOCK_COMPARE_SEED := 1
LOCK_HELDOUT_SEED := 20261223

.PHONY: lock-compare lock-compare-1.1 lock-heldout lock-track lock-track-1.1 lock-late lock-sweep lock-shifts \
	lock-escape lock-escape-settled lock-escape-settled-1.1 lock-track-long \
	lock-track-noise lock-escape-retry

# comparison set, 1,000 starts a pulse
lock-compare:
	$(LOCK) starts --seed $(LOCK_COMPARE_SEED) --count 1000 --variant 1.2 --processes $(LOCK_PROCESSES)

# release 1.1 on the comparison set, a run that must fail
lock-compare-1.1:
	$(LOCK) starts --seed $(LOCK_COMPARE_SEED) --count 1000 --variant 1.1 --processes $(LOCK_PROCESSES); test $$? = 3

# held-out set, drawn after the choice of release 1.2's fix
lock-heldout:
	$(LOCK) starts --seed $(LOCK_HELDOUT_SEED) --count 3000 --variant 1.2 --processes $(LOCK_PROCESSES)

# the writes at their latest landing of the integration notes
lock-late:
	$(LOCK) starts --seed $(LOCK_COMPARE_SEED) --count 1000 --variant 1.2 --late 1100 1100 --processes $(LOCK_PROCESSES)

lock-track:
	$(LOCK) track --variant 1.2 --processes $(LOCK_PROCESSES)

lock-track-1.1:
	$(LOCK) track --variant 1.1 --processes $(LOCK_PROCESSES); test $$? = 3

# tracking ten times as long at the specification's noise levels, eight
# starts a pulse
lock-track-long:
	$(LOCK) track --variant 1.2 --count 8 --cycles 200000 --noise 0 0.5 --processes $(LOCK_PROCESSES)

# the same starts at twice the larger noise level, beyond the specification
lock-track-noise:
	$(LOCK) track --variant 1.2 --count 8 --cycles 200000 --noise 1.0 --processes $(LOCK_PROCESSES)

# the detector's adapt sweep over the whole phase range
lock-sweep:
	$(LOCK) sweep --variant 1.2 --step 2 --taps 0,0,12 0,0,16 --noise 0 0.5 --processes $(LOCK_PROCESSES)

# the adapt sweep's end states in closed loop: the lane is moved to each
# offset of the sweep with the taps that LMS found there, and must come back
lock-escape:
	$(LOCK) escape --variant 1.2 --step 2 --taps 0,0,12 0,0,16 --noise 0 0.5 --processes $(LOCK_PROCESSES)

# the same end states, each followed by the start-up sequence again with
# the taps written to 0 first, judged as a start from the retry
lock-escape-retry:
	$(LOCK) escape --retry --variant 1.2 --step 2 --taps 0,0,12 0,0,16 --noise 0 0.5 --processes $(LOCK_PROCESSES)

# phase steps over the whole range from the lock point, taps as settled
lock-escape-settled:
	$(LOCK) escape --settled --variant 1.2 --step 2 --count 2 --processes $(LOCK_PROCESSES)

# release 1.1 on the same steps, a run that must fail
lock-escape-settled-1.1:
	$(LOCK) escape --settled --variant 1.1 --step 2 --count 2 --processes $(LOCK_PROCESSES); test $$? = 3

# the tile bench's acquisition cases at 21 alignments of its data
lock-shifts:
	$(LOCK) shifts --variant 1.2 --processes $(LOCK_PROCESSES)
	$(LOCK) shifts --variant 1.1 --processes $(LOCK_PROCESSES); test $$? = 3
