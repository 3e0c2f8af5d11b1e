FLAT_LANE_OUT ?= build/signoff/rxeq_lane
FLAT_TOP_OUT ?= build/signoff/rxeq_top
FLAT_WORK ?= build/flat_timing
FLAT_JOBS ?= 4

.PHONY: flat-timing flat-timing-test

# the top with every tile as its routed netlist, at SS and FF in each mode
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-out $(FLAT_TOP_OUT) --lane-out $(FLAT_LANE_OUT) \
		--work $(FLAT_WORK) --jobs $(FLAT_JOBS)

# the same script on inputs that must fail
flat-timing-test:
	FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LANE_OUT=$(FLAT_LANE_OUT) $(PYTHON) -m pytest -q tests/test_flat_timing.py
