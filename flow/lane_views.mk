FLOW_HOME ?= /opt/orfs/flow
LANE_VIEW_THREADS ?= 2
LANE_VIEW_SCRIPTS = flow/rxeq_lane/views.tcl constraints/rxeq_lane.sdc flow/rxeq_lane/config.mk

# Two sets of tile views, each in a folder of its own: the placed tile's,
# which CI and the early checks of the top read, and the repaired, routed
# tile's with its parasitics, which every stage of the top's build and its
# sign-off read. A top stage names its set by TOP_LANE_VIEWS.
LANE_VIEWS_PLACED = build/rxeq_lane/views_placed
LANE_VIEWS_FINAL = build/rxeq_lane/views_final

.PHONY: lane-views-placed lane-views-final lane-views-force

lane-views-force:

# lane_views(folder, tile database)
# The key holds a hash of the tile database, its parasitics if any, the
# script and the constraints, so the views follow the tile's content and not
# its dates. Each corner is written in a session of its own, the abstract
# with the slow one.
define lane_views
$(1)/key: lane-views-force
	@test -f $(2) || { echo "lane views: no tile database $(2)"; exit 1; }
	@mkdir -p $(1)
	@set -o pipefail; { echo $(2); cat $(2) $$(wildcard $$(basename $(2)).spef) $(LANE_VIEW_SCRIPTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "lane views $(1): inputs changed"; fi

$(1)/rxeq_lane.lef $(1)/rxeq_lane_slow.lib &: $(1)/key
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/rxeq_lane/config.mk) \
		WORK_HOME=$(abspath $(1)/work) NUM_CORES=$(LANE_VIEW_THREADS) \
		VIEW_SOURCE=$(abspath $(2)) VIEW_DIR=$(abspath $(1)) RUN_SCRIPT=$(abspath flow/rxeq_lane/views.tcl) \
		run VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow || { rm -f $(1)/rxeq_lane.lef $(1)/rxeq_lane_slow.lib; exit 1; }

$(1)/rxeq_lane_typical.lib $(1)/rxeq_lane_fast.lib: $(1)/rxeq_lane_%.lib: $(1)/key
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/rxeq_lane/config.mk) \
		WORK_HOME=$(abspath $(1)/work) NUM_CORES=$(LANE_VIEW_THREADS) \
		VIEW_SOURCE=$(abspath $(2)) VIEW_DIR=$(abspath $(1)) RUN_SCRIPT=$(abspath flow/rxeq_lane/views.tcl) \
		run VIEW_CORNER=$$* RUN_LOG_NAME_STEM=views_$$* || { rm -f $$@; exit 1; }
endef

$(eval $(call lane_views,$(LANE_VIEWS_PLACED),build/rxeq_lane/results/asap7/rxeq_lane/base/3_place.odb))
$(eval $(call lane_views,$(LANE_VIEWS_FINAL),build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.odb))

lane_view_files = $(1)/rxeq_lane.lef $(1)/rxeq_lane_slow.lib $(1)/rxeq_lane_typical.lib $(1)/rxeq_lane_fast.lib

lane-views-placed: lane-place
	$(MAKE) --no-print-directory $(call lane_view_files,$(LANE_VIEWS_PLACED))

lane-views-final: lane-eco
	$(MAKE) --no-print-directory $(call lane_view_files,$(LANE_VIEWS_FINAL))
