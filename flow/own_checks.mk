OWN_CHECKS ?= build/own_checks
OWN_CHECKS_JOBS ?= 3
TOP_DATABASES = $(wildcard build/rxeq_top/results/asap7/rxeq_top/*/3_place.odb)
SLVT_TILE_NETLIST ?= build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.v
SLVT_TOP_NETLIST ?= build/rxeq_top/results/asap7/rxeq_top/eco/6_final.v

.PHONY: scan-shift reset-xprop slvt-share own-checks-test

# scan shift through the newest databases, the top once it has one
scan-shift:
	$(PYTHON) scripts/scan_shift.py --top rxeq_lane --work $(OWN_CHECKS)/scan_shift/rxeq_lane --jobs $(OWN_CHECKS_JOBS)
ifneq ($(TOP_DATABASES),)
	$(PYTHON) scripts/scan_shift.py --top rxeq_top --work $(OWN_CHECKS)/scan_shift/rxeq_top --jobs $(OWN_CHECKS_JOBS) \
		--block rxeq_lane=$(OWN_CHECKS)/scan_shift/rxeq_lane --model tests/cases/scan_shift/fakeram_256x128.v
else
	@echo "scan-shift: rxeq_top has no placed database yet, so only rxeq_lane was checked"
endif

# four-state reset of the RTL at both levels
reset-xprop:
	$(PYTHON) scripts/reset_xprop.py --top rxeq_lane --files rtl/files_lane.f --work $(OWN_CHECKS)/reset_xprop/rxeq_lane
	$(PYTHON) scripts/reset_xprop.py --top rxeq_top --files rtl/files_top.f --work $(OWN_CHECKS)/reset_xprop/rxeq_top

# SLVT share of the final netlists: tile, top's own cells and the flat hierarchy
slvt-share:
	mkdir -p $(OWN_CHECKS)/slvt_share
	set -o pipefail; $(PYTHON) scripts/slvt_share.py --tile $(SLVT_TILE_NETLIST) --top $(SLVT_TOP_NETLIST) \
		| tee $(OWN_CHECKS)/slvt_share/slvt_share.log

# the checks on inputs that must fail
own-checks-test:
	$(PYTHON) -m pytest -q tests/test_own_checks.py tests/test_slvt_share.py
