# the own checks on release 1.2 (precursor ECO); flow/precursor.mk and the
# precursor sign-off runs make their inputs, and these targets do not start them
PRECURSOR_CHECKS ?= build/precursor/checks
PRECURSOR_LANE_SIGNOFF ?= build/signoff/rxeq_lane_precursor
PRECURSOR_TOP_SIGNOFF ?= build/signoff/rxeq_top_precursor
PRECURSOR_CHECK_THREADS ?= 4

.PHONY: precursor-own-checks precursor-scan-shift precursor-reset-xprop precursor-slvt-share precursor-wells-check \
	precursor-lane-check-routed precursor-flat-timing precursor-flat-ir

precursor-own-checks: precursor-scan-shift precursor-reset-xprop precursor-slvt-share precursor-wells-check \
	precursor-lane-check-routed precursor-flat-timing precursor-flat-ir

# scan shift through the patched tile, then the top with it inside, and the
# integration notes' scan table from the top
precursor-scan-shift:
	$(PYTHON) scripts/scan_shift.py --top rxeq_lane --odb $(PRECURSOR_RESULTS)/6_final.odb \
		--work $(PRECURSOR_CHECKS)/scan_shift/rxeq_lane --jobs $(OWN_CHECKS_JOBS)
	$(PYTHON) scripts/scan_shift.py --top rxeq_top --odb $(PRECURSOR_TOP_RESULTS)/6_final.odb \
		--work $(PRECURSOR_CHECKS)/scan_shift/rxeq_top --jobs $(OWN_CHECKS_JOBS) \
		--block rxeq_lane=$(PRECURSOR_CHECKS)/scan_shift/rxeq_lane --model tests/cases/scan_shift/fakeram_256x128.v \
		--table $(PRECURSOR_CHECKS)/scan_table.rst

# four-state reset of the patched RTL at both levels
precursor-reset-xprop: precursor-src
	$(PYTHON) scripts/reset_xprop.py --top rxeq_lane --files $(PRECURSOR_SRC)/files_lane.f \
		--work $(PRECURSOR_CHECKS)/reset_xprop/rxeq_lane
	$(PYTHON) scripts/reset_xprop.py --top rxeq_top --files $(PRECURSOR_SRC)/files_top.f \
		--work $(PRECURSOR_CHECKS)/reset_xprop/rxeq_top \
		--sram-model $(PRECURSOR_SRC)/tb/models/fakeram_256x128.v --sram-package $(PRECURSOR_SRC)/tb/models/fakeram_fault_pkg.sv

precursor-slvt-share:
	$(MAKE) --no-print-directory slvt-share OWN_CHECKS=$(PRECURSOR_CHECKS) \
		SLVT_TILE_NETLIST=$(PRECURSOR_RESULTS)/6_final.v SLVT_TOP_NETLIST=$(PRECURSOR_TOP_RESULTS)/6_final.v

precursor-wells-check:
	$(MAKE) --no-print-directory wells-check WELLS_CHECK=$(PRECURSOR_CHECKS)/wells_check \
		WELLS_TILE_GDS=$(PRECURSOR_RESULTS)/6_final.gds WELLS_TOP_GDS=$(PRECURSOR_TOP_RESULTS)/6_final.gds

# The ECO keeps every start cell in its place, so the release's placed
# report stands for the floorplan, and only the routed utilization is the
# patched tile's.
precursor-lane-check-routed:
	mkdir -p $(PRECURSOR_CHECKS)
	set -o pipefail; $(PYTHON) scripts/check_floorplan.py --config $(LANE_CONFIG) --report $(LANE_REPORTS)/lane_place.json \
		--routed $(PRECURSOR_REPORTS)/lane_6_final.rpt | tee $(PRECURSOR_CHECKS)/lane_check_routed.log

# flat timing and IR read the precursor sign-off runs' folders
precursor-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_LANE_OUT=$(PRECURSOR_LANE_SIGNOFF) FLAT_TOP_OUT=$(PRECURSOR_TOP_SIGNOFF) \
		FLAT_WORK=$(PRECURSOR_CHECKS)/flat_timing FLAT_JOBS=$(PRECURSOR_CHECK_THREADS)

precursor-flat-ir:
	$(MAKE) --no-print-directory flat-ir FLAT_IR=$(PRECURSOR_CHECKS)/flat_ir \
		FLAT_IR_TOP_ODB=$(PRECURSOR_TOP_RESULTS)/6_final.odb FLAT_IR_TILE_ODB=$(PRECURSOR_RESULTS)/6_final.odb \
		FLAT_IR_TOP_SIGNOFF=$(PRECURSOR_TOP_SIGNOFF) FLAT_IR_TILE_SIGNOFF=$(PRECURSOR_LANE_SIGNOFF) \
		THREADS=$(PRECURSOR_CHECK_THREADS)
