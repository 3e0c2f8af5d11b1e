# the own checks on the register link ECO (linkfix); flow/linkfix.mk and the
# linkfix sign-off runs make their inputs, and these targets do not start them
LINKFIX_CHECKS ?= build/linkfix/checks
LINKFIX_LANE_SIGNOFF ?= build/signoff/rxeq_lane_linkfix
LINKFIX_TOP_SIGNOFF ?= build/signoff/rxeq_top_linkfix
LINKFIX_CHECK_THREADS ?= 4

.PHONY: linkfix-own-checks linkfix-scan-shift linkfix-reset-xprop linkfix-slvt-share linkfix-wells-check \
	linkfix-lane-check-routed linkfix-flat-timing linkfix-flat-ir

linkfix-own-checks: linkfix-scan-shift linkfix-reset-xprop linkfix-slvt-share linkfix-wells-check \
	linkfix-lane-check-routed linkfix-flat-timing linkfix-flat-ir

# scan shift through the patched tile, then the top with it inside, and the
# integration notes' scan table from the top
linkfix-scan-shift:
	$(PYTHON) scripts/scan_shift.py --top rxeq_lane --odb $(LINKFIX_RESULTS)/6_final.odb \
		--work $(LINKFIX_CHECKS)/scan_shift/rxeq_lane --jobs $(OWN_CHECKS_JOBS)
	$(PYTHON) scripts/scan_shift.py --top rxeq_top --odb $(LINKFIX_TOP_RESULTS)/6_final.odb \
		--work $(LINKFIX_CHECKS)/scan_shift/rxeq_top --jobs $(OWN_CHECKS_JOBS) \
		--block rxeq_lane=$(LINKFIX_CHECKS)/scan_shift/rxeq_lane --model tests/cases/scan_shift/fakeram_256x128.v \
		--table $(LINKFIX_CHECKS)/scan_table.rst

# four-state reset of the patched RTL at both levels
linkfix-reset-xprop:
	$(PYTHON) scripts/reset_xprop.py --top rxeq_lane --files $(LINKFIX_SRC)/files_lane.f \
		--work $(LINKFIX_CHECKS)/reset_xprop/rxeq_lane
	$(PYTHON) scripts/reset_xprop.py --top rxeq_top --files $(LINKFIX_SRC)/files_top.f \
		--work $(LINKFIX_CHECKS)/reset_xprop/rxeq_top \
		--sram-model $(LINKFIX_SRC)/tb/models/fakeram_256x128.v --sram-package $(LINKFIX_SRC)/tb/models/fakeram_fault_pkg.sv

linkfix-slvt-share:
	$(MAKE) --no-print-directory slvt-share OWN_CHECKS=$(LINKFIX_CHECKS) \
		SLVT_TILE_NETLIST=$(LINKFIX_RESULTS)/6_final.v SLVT_TOP_NETLIST=$(LINKFIX_TOP_RESULTS)/6_final.v

linkfix-wells-check:
	$(MAKE) --no-print-directory wells-check WELLS_CHECK=$(LINKFIX_CHECKS)/wells_check \
		WELLS_TILE_GDS=$(LINKFIX_RESULTS)/6_final.gds WELLS_TOP_GDS=$(LINKFIX_TOP_RESULTS)/6_final.gds

# The ECO keeps every placement, so the release's placed report stands for
# the floorplan, and only the routed utilization is the patched tile's.
linkfix-lane-check-routed:
	mkdir -p $(LINKFIX_CHECKS)
	set -o pipefail; $(PYTHON) scripts/check_floorplan.py --config $(LANE_CONFIG) --report $(LANE_REPORTS)/lane_place.json \
		--routed $(LINKFIX_REPORTS)/lane_6_final.rpt | tee $(LINKFIX_CHECKS)/lane_check_routed.log

# flat timing and IR read the linkfix sign-off runs' folders
linkfix-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_LANE_OUT=$(LINKFIX_LANE_SIGNOFF) FLAT_TOP_OUT=$(LINKFIX_TOP_SIGNOFF) \
		FLAT_WORK=$(LINKFIX_CHECKS)/flat_timing FLAT_JOBS=$(LINKFIX_CHECK_THREADS)

linkfix-flat-ir:
	$(MAKE) --no-print-directory flat-ir FLAT_IR=$(LINKFIX_CHECKS)/flat_ir \
		FLAT_IR_TOP_ODB=$(LINKFIX_TOP_RESULTS)/6_final.odb FLAT_IR_TILE_ODB=$(LINKFIX_RESULTS)/6_final.odb \
		FLAT_IR_TOP_SIGNOFF=$(LINKFIX_TOP_SIGNOFF) FLAT_IR_TILE_SIGNOFF=$(LINKFIX_LANE_SIGNOFF) \
		THREADS=$(LINKFIX_CHECK_THREADS)

# the start-up sequence at RTL with its LMS start late, or its first writes
# late, or other data, on both RTLs (finding 33 of the design review); a
# study, not a check: it prints how many of 64 cases acquire in each case
# (LMS cycle:first-write cycle:data moved by lane cycles), and fails only if
# a case does not run
STARTUP_LATE_CASES ?= 1000:0:0 1100:0:0 1185:0:0 1000:200:0 1000:0:250
.PHONY: startup-late
startup-late: linkfix-src
	@for rtl in $(LINKFIX_SRC)/rtl rtl; do \
		for case in $(STARTUP_LATE_CASES); do \
			name=$$(echo $$rtl | tr / _)_$$(echo $$case | tr : _); \
			tests/startup_late/run.sh build/startup_late/$$name $$rtl $$(echo $$case | tr : ' ') \
				> build/startup_late_$$name.log || exit 1; \
			tail -n 1 build/startup_late_$$name.log; \
		done; \
	done

# tile's +test=fastcore over the core clock's start, period and release
# times, on both RTLs; fails only if a case gives no verdict
.PHONY: fastcore-sweep
fastcore-sweep: linkfix-src
	@for rtl in $(LINKFIX_SRC)/rtl rtl; do \
		name=$$(echo $$rtl | tr / _); \
		tests/fastcore_sweep/run.sh build/fastcore_sweep/$$name $$rtl > build/fastcore_sweep_$$name.log || exit 1; \
		cat build/fastcore_sweep_$$name.log; \
	done
