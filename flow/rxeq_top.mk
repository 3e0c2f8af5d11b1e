FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS ?= 6
TOP_WORK ?= build/rxeq_top
TOP_CONFIG := flow/rxeq_top/config.mk
TOP_FILE_LIST ?= rtl/files_top.f
# the tile's views that every stage reads: the repaired, routed tile's
# (flow/lane_views.mk); CI's early check of the netlist names the placed ones
TOP_LANE_VIEWS ?= build/rxeq_lane/views_final
TOP_RESULTS = $(TOP_WORK)/results/asap7/rxeq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rxeq_top/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/rxeq_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/rxeq_top/eco
TOP_KEYS = $(TOP_WORK)/keys
TOP_LANE_GDS ?= build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	TOP_FILE_LIST=$(abspath $(TOP_FILE_LIST)) \
	TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
	TOP_LANE_GDS=$(abspath $(TOP_LANE_GDS)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RTL = $(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(TOP_FILE_LIST) 2>/dev/null)
TOP_SDC = constraints/rxeq_top.sdc constraints/rxeq_top_flow.sdc
TOP_LANE_FILES = $(TOP_LANE_VIEWS)/rxeq_lane.lef $(TOP_LANE_VIEWS)/rxeq_lane_slow.lib $(TOP_LANE_VIEWS)/rxeq_lane_fast.lib
TOP_FLOORPLAN_SCRIPTS = flow/rxeq_top/floorplan.tcl flow/rxeq_top/post_floorplan.tcl \
	flow/rxeq_top/tapcell.tcl flow/rxeq_top/pdn.tcl flow/common/scan_swap.tcl \
	flow/common/scan_trace.tcl flow/common/netlist_hierarchy.tcl
TOP_PLACE_SCRIPTS = flow/rxeq_top/post_global_place.tcl flow/rxeq_top/scan_join.tcl \
	flow/common/scan_stitch.tcl flow/rxeq_top/pre_detail_place.tcl

# Each stage has a key file that holds a hash of its inputs' content and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
define top_key
	@mkdir -p $(TOP_KEYS)
	@set -o pipefail; { $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# the settings of config.mk that come ahead of a stage's heading
top_settings = awk '/^\# $(1)/ {exit} {print}' $(TOP_CONFIG)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-fill top-final top-gds top-eco top-eco-gds top-views top-image \
	top-early top-bumps top-bumps-check top-clean top-key-force

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_REPORTS)/top_place.json top-bumps-check
top-cts: $(TOP_REPORTS)/top_4_cts.rpt
top-grt: $(TOP_REPORTS)/top_5_1_grt.rpt
top-route: $(TOP_RESULTS)/5_2_route.odb
top-fill: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_REPORTS)/top_6_final.rpt
top-gds: $(TOP_RESULTS)/6_final.gds
top-eco: $(TOP_ECO_REPORTS)/top_6_final.rpt
top-eco-gds: $(TOP_ECO_RESULTS)/6_final.gds

top-key-force:

# synthesis, with the tile as its Liberty cell
# Synthesis reads only the tile's ports from its view, so new timing arcs
# alone do not start it again.
$(TOP_KEYS)/synth: $(TOP_LANE_FILES) top-key-force
	$(call top_key,cat $(TOP_FILE_LIST) $(TOP_RTL); $(call top_settings,floorplan); grep -E '^ *(pin|bus|direction)' $(TOP_LANE_VIEWS)/rxeq_lane_slow.lib; echo '$(TOP_DONT_USE)')

$(TOP_RESULTS)/1_synth.odb: $(TOP_KEYS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth || { rm -f $@; exit 1; }

# outline, tiles, SRAMs, pins, scan swap, taps and power grid
# The stages read the constraints as the synthesis database's step wrote
# them, so that step runs again here and picks up the current SDC.
$(TOP_KEYS)/floorplan: $(TOP_RESULTS)/1_synth.odb $(TOP_LANE_FILES) top-key-force
	$(call top_key,cat $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_LANE_FILES); $(call top_settings,placement); echo '$(TOP_DONT_USE)')

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	$(TOP_ORFS) do-1_synth do-floorplan || { rm -f $@; exit 1; }

# placement and scan stitching
# The floorplan key covers everything that the floorplan database is made
# from, so it stands in for that database.
$(TOP_KEYS)/place: $(TOP_RESULTS)/2_floorplan.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/floorplan $(TOP_PLACE_SCRIPTS); $(call top_settings,clock tree))

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/place
	$(TOP_ORFS) do-place || { rm -f $@; exit 1; }

# placed timing and checks
$(TOP_KEYS)/report: $(TOP_RESULTS)/3_place.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/place flow/rxeq_top/report_place.tcl $(TOP_SDC) constraints/rxeq_top_shift.sdc)

# The shift and flow modes are checked first, each in a session of its
# own, and the function mode then adds the macros, supplies and timing.
$(TOP_REPORTS)/top_place.json: $(TOP_KEYS)/report
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_top/report_place.tcl) TOP_REPORT_MODE=shift RUN_LOG_NAME_STEM=3_6_top_report_shift
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_top/report_place.tcl) TOP_REPORT_MODE=flow RUN_LOG_NAME_STEM=3_6_top_report_flow
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_top/report_place.tcl) TOP_REPORT_MODE=func RUN_LOG_NAME_STEM=3_6_top_report

# clock tree, with timing repaired against the port budgets of the built tree
TOP_CTS_SCRIPTS = flow/rxeq_top/pre_cts.tcl flow/rxeq_top/post_cts.tcl
TOP_GRT_SCRIPTS = flow/rxeq_top/pre_global_route.tcl flow/rxeq_top/post_global_route.tcl
TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_top/report_stage.tcl)

$(TOP_KEYS)/cts: $(TOP_RESULTS)/3_place.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/place $(TOP_CTS_SCRIPTS) $(TOP_SDC); $(call top_settings,global route))

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts
	$(TOP_ORFS) do-cts || { rm -f $@; exit 1; }

$(TOP_REPORTS)/top_4_cts.rpt: $(TOP_RESULTS)/4_cts.odb flow/rxeq_top/report_stage.tcl
	$(TOP_STAGE_REPORT) TOP_STAGE=4_cts RUN_LOG_NAME_STEM=4_2_top_report || { rm -f $@; exit 1; }

# global route, where the stock step repairs timing once more
$(TOP_KEYS)/grt: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/top_4_cts.rpt top-key-force
	$(call top_key,cat $(TOP_KEYS)/cts $(TOP_GRT_SCRIPTS); $(call top_settings,detailed route))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/grt
	$(TOP_ORFS) do-5_1_grt || { rm -f $@; exit 1; }

$(TOP_REPORTS)/top_5_1_grt.rpt: $(TOP_RESULTS)/5_1_grt.odb flow/rxeq_top/report_stage.tcl
	$(TOP_STAGE_REPORT) TOP_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_top_report \
		TOP_ROUTE_SETUP_PS=$(TOP_ROUTE_SETUP_PS) TOP_ROUTE_HOLD_PS=$(TOP_ROUTE_HOLD_PS) || { rm -f $@; exit 1; }

# detailed route
# Routing starts only from a global route that the report passes: no
# overflow, setup and hold nearly met. TOP_ROUTE_ANYWAY=1 overrides that for
# a look at the router's result.
TOP_ROUTE_SETUP_PS ?= 25
TOP_ROUTE_HOLD_PS ?= 5
$(TOP_KEYS)/route: $(TOP_REPORTS)/top_5_1_grt.rpt top-key-force
	@grep -qx pass $(TOP_REPORTS)/top_route_gate.txt || [ "$(TOP_ROUTE_ANYWAY)" = 1 ] || \
		{ echo "top-route: global route not fit to route, $$(cat $(TOP_REPORTS)/top_route_gate.txt)"; exit 1; }
	$(call top_key,cat $(TOP_KEYS)/grt; $(call top_settings,fill))

$(TOP_RESULTS)/5_2_route.odb: $(TOP_KEYS)/route
	$(TOP_ORFS) do-5_2_route || { rm -f $@; exit 1; }

# filler cells and the routed database
$(TOP_KEYS)/fill: $(TOP_RESULTS)/5_2_route.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/route; $(call top_settings,final report))

$(TOP_RESULTS)/5_route.odb: $(TOP_KEYS)/fill
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc || { rm -f $@; exit 1; }

# final database, parasitics and report
$(TOP_KEYS)/final: $(TOP_RESULTS)/5_route.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/fill flow/rxeq_top/pre_final_report.tcl; $(call top_settings,gds))

$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/final
	$(TOP_ORFS) do-6_final.sdc do-6_report || { rm -f $@; exit 1; }

$(TOP_REPORTS)/top_6_final.rpt: $(TOP_RESULTS)/6_final.odb flow/rxeq_top/report_stage.tcl
	$(TOP_STAGE_REPORT) TOP_STAGE=6_final RUN_LOG_NAME_STEM=6_2_top_report || { rm -f $@; exit 1; }

# layout with the tile's and the kit's cells merged in
# The tile's layout comes from its own flow, and the merge waits for it.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	@test -f $(TOP_LANE_GDS) || { echo "top-gds: no tile layout $(TOP_LANE_GDS) yet"; exit 1; }
	$(TOP_ORFS) do-gds || { rm -f $@; exit 1; }

# repair of the last misses on the routed top, as its own flow variant
$(TOP_KEYS)/eco: $(TOP_RESULTS)/6_final.odb top-key-force
	$(call top_key,cat $(TOP_KEYS)/final flow/rxeq_top/eco.tcl $(TOP_CONFIG))

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_KEYS)/eco
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/rxeq_top/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
		TOP_ECO_SOURCE=$(abspath $(TOP_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report || { rm -f $@; exit 1; }

$(TOP_ECO_REPORTS)/top_6_final.rpt: $(TOP_ECO_RESULTS)/6_final.odb flow/rxeq_top/report_stage.tcl
	$(TOP_STAGE_REPORT) FLOW_VARIANT=eco TOP_STAGE=6_final RUN_LOG_NAME_STEM=7_2_top_report || { rm -f $@; exit 1; }

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	@test -f $(TOP_LANE_GDS) || { echo "top-eco: no tile layout $(TOP_LANE_GDS) yet"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds || { rm -f $@; exit 1; }

# abstract and timing views of the repaired top, one session a corner
TOP_VIEW_DIR = $(TOP_WORK)/views
TOP_VIEW_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb flow/rxeq_top/views.tcl constraints/rxeq_top.sdc
TOP_VIEW_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/rxeq_top/views.tcl) \
	VIEW_SOURCE=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) \
	TOP_VIEW_SDC=$(abspath constraints/rxeq_top.sdc) run

top-views: $(TOP_VIEW_DIR)/rxeq_top.lef $(TOP_VIEW_DIR)/rxeq_top_slow.lib \
	$(TOP_VIEW_DIR)/rxeq_top_typical.lib $(TOP_VIEW_DIR)/rxeq_top_fast.lib

$(TOP_VIEW_DIR)/rxeq_top.lef $(TOP_VIEW_DIR)/rxeq_top_slow.lib &: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEW_DIR)
	$(TOP_VIEW_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow || \
		{ rm -f $(TOP_VIEW_DIR)/rxeq_top.lef $(TOP_VIEW_DIR)/rxeq_top_slow.lib; exit 1; }

$(TOP_VIEW_DIR)/rxeq_top_typical.lib $(TOP_VIEW_DIR)/rxeq_top_fast.lib: $(TOP_VIEW_DIR)/rxeq_top_%.lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEW_DIR)
	$(TOP_VIEW_ORFS) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* || { rm -f $@; exit 1; }

# layout picture of the placed top
top-image: $(TOP_WORK)/top_place.png

$(TOP_WORK)/top_place.png: $(TOP_RESULTS)/3_place.odb flow/rxeq_top/image.tcl
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$@ IMAGE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(TOP_THREADS) -exit flow/rxeq_top/image.tcl

# layout picture of the routed top
top-route-image: $(TOP_WORK)/top_route.png

$(TOP_WORK)/top_route.png: $(TOP_ECO_RESULTS)/6_final.odb flow/rxeq_top/image.tcl
	IMAGE_DB=$(TOP_ECO_RESULTS)/6_final.odb IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(TOP_THREADS) -exit flow/rxeq_top/image.tcl

# bump feed points for sign-off's IR analysis, from the floorplan's grid
# The files are committed, since sign-off's configuration includes them.
# top-bumps-check writes them again from the floorplan and fails if the
# committed ones differ, so a new die or grid can't keep the old bumps.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	openroad -python -exit flow/rxeq_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb \
		flow/rxeq_top/bump_sources.toml flow/rxeq_top/bump_map.txt

top-bumps-check: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(TOP_WORK)/bumps
	openroad -python -exit flow/rxeq_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb \
		$(TOP_WORK)/bumps/bump_sources.toml $(TOP_WORK)/bumps/bump_map.txt
	@cmp -s $(TOP_WORK)/bumps/bump_sources.toml flow/rxeq_top/bump_sources.toml && \
		cmp -s $(TOP_WORK)/bumps/bump_map.txt flow/rxeq_top/bump_map.txt || \
		{ echo "top-bumps-check: the committed bump files differ from the floorplan's grid (make top-bumps)"; exit 1; }
	@echo "top-bumps-check: committed bump files match the floorplan"

top-early: top-place
	signoff run signoff/rxeq_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early -j $(TOP_THREADS)

top-clean:
	rm -rf $(TOP_WORK)
