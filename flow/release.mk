HANDOFF ?= build/handoff
SIGNOFF_THREADS ?= 8
LANE_FINAL = build/rxeq_lane/results/asap7/rxeq_lane/eco
TOP_FINAL = build/rxeq_top/results/asap7/rxeq_top/eco

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-views final-views top-final-views signoff signoff-1.0 signoff-1.1 signoff-lane signoff-top

# tile views from the repaired, routed tile with its parasitics, which every
# stage of the top reads
final-views: lane-views-final

top-final-views: final-views
	$(MAKE) --no-print-directory top-eco top-eco-gds top-views

# hand-off views of both levels
# Each Liberty view was written in a session with only its own corner, from
# its level's constraints without input drivers.
handoff-views: top-final-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rxeq_lane $(HANDOFF)/rxeq_top
	cp $(LANE_FINAL)/6_final.gds $(HANDOFF)/rxeq_lane/rxeq_lane.gds
	cp $(LANE_FINAL)/6_final.v $(HANDOFF)/rxeq_lane/rxeq_lane.v
	cp $(LANE_FINAL)/6_final.spef $(HANDOFF)/rxeq_lane/rxeq_lane.spef
	cp $(LANE_VIEWS_FINAL)/rxeq_lane.lef $(HANDOFF)/rxeq_lane/rxeq_lane.lef
	cp $(LANE_VIEWS_FINAL)/rxeq_lane_slow.lib $(LANE_VIEWS_FINAL)/rxeq_lane_typical.lib $(LANE_VIEWS_FINAL)/rxeq_lane_fast.lib $(HANDOFF)/rxeq_lane/
	cp constraints/rxeq_lane.sdc constraints/rxeq_lane_shift.sdc $(HANDOFF)/rxeq_lane/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/rxeq_top/rxeq_top.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/rxeq_top/rxeq_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/rxeq_top/rxeq_top.spef
	cp $(TOP_VIEW_DIR)/rxeq_top.lef $(HANDOFF)/rxeq_top/rxeq_top.lef
	cp $(TOP_VIEW_DIR)/rxeq_top_slow.lib $(TOP_VIEW_DIR)/rxeq_top_typical.lib $(TOP_VIEW_DIR)/rxeq_top_fast.lib $(HANDOFF)/rxeq_top/
	cp constraints/rxeq_top.sdc constraints/rxeq_top_shift.sdc $(HANDOFF)/rxeq_top/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# the views and the per-instance IR map of release 1.0, whose flat run reads
# both levels' sign-off runs
handoff-1.0: handoff-views flat-ir
	cp $(FLAT_IR)/ir_map.csv $(FLAT_IR)/ir_map.rst $(FLAT_IR)/ir_map_vdd.png $(FLAT_IR)/ir_map_vss.png $(HANDOFF)/rxeq_top/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# tile first, since the top's levels check reads the tile's run; only
# SIGNOFF PASS passes the step
signoff-lane: final-views
	set -o pipefail; $(SIGNOFF) run signoff/rxeq_lane.toml -j $(SIGNOFF_THREADS) | tee build/signoff_rxeq_lane.log
	tail -n 1 build/signoff_rxeq_lane.log | grep -q '^SIGNOFF PASS'

signoff-top: handoff-views top-bumps-check
	set -o pipefail; $(SIGNOFF) run signoff/rxeq_top.toml -j $(SIGNOFF_THREADS) | tee build/signoff_rxeq_top.log
	tail -n 1 build/signoff_rxeq_top.log | grep -q '^SIGNOFF PASS'

# release 1.0: every level from its sources to GDS, both sign-off runs and
# the own checks; a failing step does not stop the others, and the target
# fails at the end if any did
signoff-1.0:
	@failed=""; \
	for step in signoff-lane signoff-top flat-timing handoff-1.0 wells-check scan-shift reset-xprop lane-check-routed slvt-share; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# release 1.1: release 1.0 rebuilt at its thread counts, the register link
# ECO on its tile, both ECO sign-off runs and the own checks on 1.1. The
# tile ECO runs beside the 1.0 top's flow, and the tile's sign-off run beside
# the 1.1 top's merge. Only SIGNOFF PASS passes a sign-off step.
RELEASE_THREADS ?= 8

signoff-1.1:
	@set -o pipefail; failed=""; \
	step() { echo "== $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=lane-1.0; step "$$name" $(MAKE) --no-print-directory lane-eco lane-views-final LANE_THREADS=$(RELEASE_THREADS); \
	( $(MAKE) --no-print-directory linkfix-lane linkfix-lane-gds linkfix-lane-views linkfix-synth-named \
		LANE_THREADS=$(RELEASE_THREADS) LINKFIX_THREADS=$(RELEASE_THREADS) > build/signoff_linkfix_lane.log 2>&1 ) & lane=$$!; \
	( $(MAKE) --no-print-directory top-final-views TOP_THREADS=$(RELEASE_THREADS) > build/signoff_top_1.0.log 2>&1 ) & top=$$!; \
	wait $$lane || failed="$$failed linkfix-lane"; wait $$top || failed="$$failed top-1.0"; \
	( $(SIGNOFF) run signoff/rxeq_lane_linkfix.toml -j $(RELEASE_THREADS) > build/signoff_rxeq_lane_linkfix.log 2>&1; \
		tail -n 1 build/signoff_rxeq_lane_linkfix.log | grep -q '^SIGNOFF PASS' ) & lane=$$!; \
	( $(MAKE) --no-print-directory linkfix-top linkfix-top-views linkfix-top-report TOP_THREADS=$(RELEASE_THREADS) \
		> build/signoff_linkfix_top.log 2>&1 ) & top=$$!; \
	wait $$lane || failed="$$failed signoff-lane-linkfix"; wait $$top || failed="$$failed linkfix-top"; \
	name=signoff-top-linkfix; step "$$name" bash -c '$(SIGNOFF) run signoff/rxeq_top_linkfix.toml -j $(RELEASE_THREADS) | tee build/signoff_rxeq_top_linkfix.log; \
		tail -n 1 build/signoff_rxeq_top_linkfix.log | grep -q "^SIGNOFF PASS"'; \
	for check in linkfix-flat-timing linkfix-flat-ir linkfix-wells-check linkfix-scan-shift linkfix-reset-xprop \
		linkfix-lane-check-routed linkfix-slvt-share handoff-1.1; do \
		name=$$check; step "$$name" $(MAKE) --no-print-directory $$check; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# hand-off views of release 1.1: the patched tile's and the top's with it
handoff-1.1: linkfix-lane-views linkfix-top-views linkfix-flat-ir
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rxeq_lane $(HANDOFF)/rxeq_top
	cp $(LINKFIX_RESULTS)/6_final.gds $(HANDOFF)/rxeq_lane/rxeq_lane.gds
	cp $(LINKFIX_RESULTS)/6_final.v $(HANDOFF)/rxeq_lane/rxeq_lane.v
	cp $(LINKFIX_RESULTS)/6_final.spef $(HANDOFF)/rxeq_lane/rxeq_lane.spef
	cp $(LINKFIX_LANE_VIEWS)/rxeq_lane.lef $(HANDOFF)/rxeq_lane/rxeq_lane.lef
	cp $(LINKFIX_LANE_VIEWS)/rxeq_lane_slow.lib $(LINKFIX_LANE_VIEWS)/rxeq_lane_typical.lib $(LINKFIX_LANE_VIEWS)/rxeq_lane_fast.lib $(HANDOFF)/rxeq_lane/
	cp constraints/rxeq_lane.sdc constraints/rxeq_lane_shift.sdc $(HANDOFF)/rxeq_lane/
	cp $(LINKFIX_TOP_RESULTS)/6_final.gds $(HANDOFF)/rxeq_top/rxeq_top.gds
	cp $(LINKFIX_TOP_RESULTS)/6_final.v $(HANDOFF)/rxeq_top/rxeq_top.v
	cp $(LINKFIX_TOP_RESULTS)/6_final.spef $(HANDOFF)/rxeq_top/rxeq_top.spef
	cp $(LINKFIX_TOP_VIEWS)/rxeq_top.lef $(HANDOFF)/rxeq_top/rxeq_top.lef
	cp $(LINKFIX_TOP_VIEWS)/rxeq_top_slow.lib $(LINKFIX_TOP_VIEWS)/rxeq_top_typical.lib $(LINKFIX_TOP_VIEWS)/rxeq_top_fast.lib $(HANDOFF)/rxeq_top/
	cp constraints/rxeq_top.sdc constraints/rxeq_top_shift.sdc $(HANDOFF)/rxeq_top/
	cp $(LINKFIX_CHECKS)/flat_ir/ir_map.csv $(LINKFIX_CHECKS)/flat_ir/ir_map.rst $(LINKFIX_CHECKS)/flat_ir/ir_map_vdd.png $(LINKFIX_CHECKS)/flat_ir/ir_map_vss.png $(HANDOFF)/rxeq_top/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# release 1.2: release 1.0 and release 1.1's tile and top databases rebuilt
# at their thread counts (the start of the precursor ECO), the precursor ECO
# of the tile, both precursor sign-off runs and the own checks on 1.2.
# Release 1.1's sign-off runs are not repeated (signoff-1.1). Only SIGNOFF
# PASS passes a sign-off step.
signoff:
	@set -o pipefail; failed=""; \
	step() { echo "== $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=lane-1.0; step "$$name" $(MAKE) --no-print-directory lane-eco lane-views-final LANE_THREADS=$(RELEASE_THREADS); \
	( $(MAKE) --no-print-directory linkfix-lane linkfix-lane-gds linkfix-lane-views \
		LANE_THREADS=$(RELEASE_THREADS) LINKFIX_THREADS=$(RELEASE_THREADS) > build/signoff_linkfix_lane.log 2>&1 ) & lane=$$!; \
	( $(MAKE) --no-print-directory top-final-views TOP_THREADS=$(RELEASE_THREADS) > build/signoff_top_1.0.log 2>&1 ) & top=$$!; \
	wait $$lane || failed="$$failed linkfix-lane"; wait $$top || failed="$$failed top-1.0"; \
	( $(MAKE) --no-print-directory precursor-lane precursor-lane-gds precursor-lane-views precursor-abstract precursor-synth-named \
		PRECURSOR_THREADS=$(RELEASE_THREADS) > build/signoff_precursor_lane.log 2>&1 ) & lane=$$!; \
	( $(MAKE) --no-print-directory linkfix-top TOP_THREADS=$(RELEASE_THREADS) > build/signoff_linkfix_top.log 2>&1 ) & top=$$!; \
	wait $$lane || failed="$$failed precursor-lane"; wait $$top || failed="$$failed linkfix-top"; \
	( $(SIGNOFF) run signoff/rxeq_lane_precursor.toml -j $(RELEASE_THREADS) > build/signoff_rxeq_lane_precursor.log 2>&1; \
		tail -n 1 build/signoff_rxeq_lane_precursor.log | grep -q '^SIGNOFF PASS' ) & lane=$$!; \
	( $(MAKE) --no-print-directory precursor-top precursor-top-views precursor-top-report PRECURSOR_THREADS=$(RELEASE_THREADS) \
		> build/signoff_precursor_top.log 2>&1 ) & top=$$!; \
	wait $$lane || failed="$$failed signoff-lane-precursor"; wait $$top || failed="$$failed precursor-top"; \
	name=signoff-top-precursor; step "$$name" bash -c '$(SIGNOFF) run signoff/rxeq_top_precursor.toml -j $(RELEASE_THREADS) | tee build/signoff_rxeq_top_precursor.log; \
		tail -n 1 build/signoff_rxeq_top_precursor.log | grep -q "^SIGNOFF PASS"'; \
	for check in precursor-flat-timing precursor-flat-ir precursor-wells-check precursor-scan-shift precursor-reset-xprop \
		precursor-lane-check-routed precursor-slvt-share handoff; do \
		name=$$check; step "$$name" $(MAKE) --no-print-directory $$check; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# hand-off views of release 1.2: the precursor tile's and the top's with it
handoff: precursor-lane-views precursor-top-views precursor-flat-ir
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rxeq_lane $(HANDOFF)/rxeq_top
	cp $(PRECURSOR_RESULTS)/6_final.gds $(HANDOFF)/rxeq_lane/rxeq_lane.gds
	cp $(PRECURSOR_RESULTS)/6_final.v $(HANDOFF)/rxeq_lane/rxeq_lane.v
	cp $(PRECURSOR_RESULTS)/6_final.spef $(HANDOFF)/rxeq_lane/rxeq_lane.spef
	cp $(PRECURSOR_LANE_VIEWS)/rxeq_lane.lef $(HANDOFF)/rxeq_lane/rxeq_lane.lef
	cp $(PRECURSOR_LANE_VIEWS)/rxeq_lane_slow.lib $(PRECURSOR_LANE_VIEWS)/rxeq_lane_typical.lib $(PRECURSOR_LANE_VIEWS)/rxeq_lane_fast.lib $(HANDOFF)/rxeq_lane/
	cp constraints/rxeq_lane.sdc constraints/rxeq_lane_shift.sdc $(HANDOFF)/rxeq_lane/
	cp $(PRECURSOR_TOP_RESULTS)/6_final.gds $(HANDOFF)/rxeq_top/rxeq_top.gds
	cp $(PRECURSOR_TOP_RESULTS)/6_final.v $(HANDOFF)/rxeq_top/rxeq_top.v
	cp $(PRECURSOR_TOP_RESULTS)/6_final.spef $(HANDOFF)/rxeq_top/rxeq_top.spef
	cp $(PRECURSOR_TOP_VIEWS)/rxeq_top.lef $(HANDOFF)/rxeq_top/rxeq_top.lef
	cp $(PRECURSOR_TOP_VIEWS)/rxeq_top_slow.lib $(PRECURSOR_TOP_VIEWS)/rxeq_top_typical.lib $(PRECURSOR_TOP_VIEWS)/rxeq_top_fast.lib $(HANDOFF)/rxeq_top/
	cp constraints/rxeq_top.sdc constraints/rxeq_top_shift.sdc $(HANDOFF)/rxeq_top/
	cp $(PRECURSOR_CHECKS)/flat_ir/ir_map.csv $(PRECURSOR_CHECKS)/flat_ir/ir_map.rst $(PRECURSOR_CHECKS)/flat_ir/ir_map_vdd.png $(PRECURSOR_CHECKS)/flat_ir/ir_map_vss.png $(HANDOFF)/rxeq_top/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
