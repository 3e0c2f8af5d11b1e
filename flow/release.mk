HANDOFF ?= build/handoff
SIGNOFF_THREADS ?= 8
LANE_FINAL = build/rxeq_lane/results/asap7/rxeq_lane/eco
TOP_FINAL = build/rxeq_top/results/asap7/rxeq_top/eco

.PHONY: handoff handoff-views final-views top-final-views signoff signoff-lane signoff-top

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

# the views and the per-instance IR map, whose flat run reads both levels'
# sign-off runs
handoff: handoff-views flat-ir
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

# every level from its sources to GDS, both sign-off runs and the own
# checks; a failing step does not stop the others, and the target fails at
# the end if any did
signoff:
	@failed=""; \
	for step in signoff-lane signoff-top flat-timing handoff wells-check scan-shift reset-xprop lane-check-routed slvt-share; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
