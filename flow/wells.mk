WELLS_CHECK ?= build/wells_check
WELLS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
WELLS_TOP_GDS ?= build/rxeq_top/results/asap7/rxeq_top/eco/6_final.gds
WELLS_TILE_GDS ?= build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.gds

.PHONY: wells-check wells-check-test

# every n-well of the tile and of the merged top reaches a tap
wells-check:
	mkdir -p $(WELLS_CHECK)
	set -o pipefail; $(WELLS_PYTHON) scripts/wells_check.py $(WELLS_TILE_GDS) | tee $(WELLS_CHECK)/rxeq_lane.log
	set -o pipefail; $(WELLS_PYTHON) scripts/wells_check.py $(WELLS_TOP_GDS) | tee $(WELLS_CHECK)/rxeq_top.log

# layouts that must fail, edited from the tile
wells-check-test:
	WELLS_PYTHON=$(WELLS_PYTHON) WELLS_TOP_GDS=$(WELLS_TOP_GDS) WELLS_TILE_GDS=$(WELLS_TILE_GDS) \
		$(PYTHON) -m pytest -q tests/test_wells_check.py
