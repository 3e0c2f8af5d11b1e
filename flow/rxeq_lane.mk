FLOW_HOME ?= /opt/orfs/flow
LANE_THREADS ?= 4
LANE_WORK ?= build/rxeq_lane
LANE_CONFIG := flow/rxeq_lane/config.mk
LANE_FILE_LIST ?= rtl/files_lane.f
LANE_RESULTS = $(LANE_WORK)/results/asap7/rxeq_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/rxeq_lane/base
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/rxeq_lane/eco
LANE_ECO_REPORTS = $(LANE_WORK)/reports/asap7/rxeq_lane/eco
LANE_KEYS = $(LANE_WORK)/keys

# The platform sets its own list, so DFFHQx4, which has no scan twin, is
# barred here on the command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
	WORK_HOME=$(abspath $(LANE_WORK)) \
	LANE_FILE_LIST=$(abspath $(LANE_FILE_LIST)) \
	NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)' $(LANE_ORFS_EXTRA)

LANE_RTL = $(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(LANE_FILE_LIST) 2>/dev/null)
LANE_SDC = constraints/rxeq_lane.sdc constraints/rxeq_lane_flow.sdc
LANE_FLOORPLAN_SCRIPTS = flow/rxeq_lane/outline.tcl flow/rxeq_lane/pins.tcl \
	flow/rxeq_lane/post_floorplan.tcl flow/rxeq_lane/regions.tcl \
	flow/rxeq_lane/pdn.tcl flow/rxeq_lane/input_hold.tcl flow/common/scan_swap.tcl flow/common/scan_trace.tcl \
	flow/common/netlist_hierarchy.tcl
LANE_PLACE_SCRIPTS = flow/rxeq_lane/post_global_place.tcl flow/rxeq_lane/regroup.tcl \
	flow/rxeq_lane/pre_detail_place.tcl flow/common/scan_stitch.tcl
LANE_REPORT_SCRIPTS = flow/rxeq_lane/report_place.tcl flow/common/scan_trace.tcl flow/common/netlist_hierarchy.tcl

# Each stage has a key file that holds a hash of its inputs' content and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
define lane_key
	@mkdir -p $(LANE_KEYS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# the settings of config.mk that come ahead of a stage's heading
lane_settings = awk '/^\# $(1)/ {exit} {print}' $(LANE_CONFIG)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-fill lane-final lane-gds lane-eco lane-picture \
	lane-check lane-check-routed lane-early lane-clean lane-key-force

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_REPORTS)/lane_place.json
lane-cts: $(LANE_REPORTS)/lane_4_cts.rpt
lane-grt: $(LANE_REPORTS)/lane_5_1_grt.rpt
lane-route: $(LANE_RESULTS)/5_2_route.odb
lane-fill: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_REPORTS)/lane_6_final.rpt
lane-gds: $(LANE_RESULTS)/6_final.gds
lane-eco: $(LANE_ECO_REPORTS)/lane_6_final.rpt $(LANE_ECO_RESULTS)/6_final.gds

lane-key-force:

# synthesis
$(LANE_KEYS)/synth: lane-key-force
	$(call lane_key,cat $(LANE_FILE_LIST) $(LANE_RTL); $(call lane_settings,floorplan); echo '$(LANE_DONT_USE)')

$(LANE_RESULTS)/1_synth.odb: $(LANE_KEYS)/synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth || { rm -f $@; exit 1; }

# floorplan, pins, scan swap, regions and power grid
# The stages read the constraints as the synthesis database's step wrote
# them, so that step runs again here and picks up the current SDC.
$(LANE_KEYS)/floorplan: $(LANE_RESULTS)/1_synth.odb lane-key-force
	$(call lane_key,cat $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(LANE_FLOORPLAN_SCRIPTS); $(call lane_settings,placement); echo '$(LANE_DONT_USE)')

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_KEYS)/floorplan
	$(LANE_ORFS) do-1_synth do-floorplan || { rm -f $@; exit 1; }

# placement, scan stitching and the placed report
# The floorplan key covers everything that the floorplan database is made
# from, so it stands in for that database.
$(LANE_KEYS)/place: $(LANE_RESULTS)/2_floorplan.odb lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/floorplan $(LANE_PLACE_SCRIPTS); $(call lane_settings,clock tree))

$(LANE_RESULTS)/3_place.odb: $(LANE_KEYS)/place
	$(LANE_ORFS) do-place || { rm -f $@; exit 1; }

$(LANE_KEYS)/report: $(LANE_RESULTS)/3_place.odb lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/place $(LANE_REPORT_SCRIPTS))

$(LANE_REPORTS)/lane_place.json: $(LANE_KEYS)/report
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_lane/report_place.tcl) RUN_LOG_NAME_STEM=3_6_lane_report || { rm -f $@; exit 1; }

# clock tree, with timing repaired against the port budgets of the built tree
LANE_CTS_SCRIPTS = flow/rxeq_lane/pre_cts.tcl flow/rxeq_lane/post_cts.tcl
LANE_GRT_SCRIPTS = flow/rxeq_lane/pre_global_route.tcl
LANE_STAGE_REPORT = $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/rxeq_lane/report_stage.tcl)

$(LANE_KEYS)/cts: $(LANE_RESULTS)/3_place.odb $(LANE_REPORTS)/lane_place.json lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/place $(LANE_CTS_SCRIPTS) $(LANE_SDC); $(call lane_settings,global route))

$(LANE_RESULTS)/4_cts.odb: $(LANE_KEYS)/cts
	$(LANE_ORFS) do-cts || { rm -f $@; exit 1; }

$(LANE_REPORTS)/lane_4_cts.rpt: $(LANE_RESULTS)/4_cts.odb flow/rxeq_lane/report_stage.tcl
	$(LANE_STAGE_REPORT) LANE_STAGE=4_cts RUN_LOG_NAME_STEM=4_2_lane_report || { rm -f $@; exit 1; }

# global route, where the stock step repairs timing once more
$(LANE_KEYS)/grt: $(LANE_RESULTS)/4_cts.odb $(LANE_REPORTS)/lane_4_cts.rpt lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/cts $(LANE_GRT_SCRIPTS); $(call lane_settings,detailed route))

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_KEYS)/grt
	$(LANE_ORFS) do-5_1_grt || { rm -f $@; exit 1; }

$(LANE_REPORTS)/lane_5_1_grt.rpt: $(LANE_RESULTS)/5_1_grt.odb flow/rxeq_lane/report_stage.tcl
	$(LANE_STAGE_REPORT) LANE_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_lane_report \
		LANE_ROUTE_SETUP_PS=$(LANE_ROUTE_SETUP_PS) LANE_ROUTE_HOLD_PS=$(LANE_ROUTE_HOLD_PS) || { rm -f $@; exit 1; }

# detailed route
# Routing takes most of the run, so it starts only from a global route that
# the report passes: no overflow, setup and hold nearly met. LANE_ROUTE_ANYWAY=1
# overrides that for a look at the router's result.
LANE_ROUTE_SETUP_PS ?= 25
LANE_ROUTE_HOLD_PS ?= 5
$(LANE_KEYS)/route: $(LANE_REPORTS)/lane_5_1_grt.rpt lane-key-force
	@grep -qx pass $(LANE_REPORTS)/lane_route_gate.txt || [ "$(LANE_ROUTE_ANYWAY)" = 1 ] || \
		{ echo "lane-route: global route not fit to route, $$(cat $(LANE_REPORTS)/lane_route_gate.txt)"; exit 1; }
	$(call lane_key,cat $(LANE_KEYS)/grt; $(call lane_settings,fill))

$(LANE_RESULTS)/5_2_route.odb: $(LANE_KEYS)/route
	$(LANE_ORFS) do-5_2_route || { rm -f $@; exit 1; }

# filler cells and the routed database
$(LANE_KEYS)/fill: $(LANE_RESULTS)/5_2_route.odb lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/route; $(call lane_settings,final report))

$(LANE_RESULTS)/5_route.odb: $(LANE_KEYS)/fill
	$(LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc || { rm -f $@; exit 1; }

# final database, parasitics and report
$(LANE_KEYS)/final: $(LANE_RESULTS)/5_route.odb lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/fill; $(call lane_settings,eco))

$(LANE_RESULTS)/6_final.odb: $(LANE_KEYS)/final
	$(LANE_ORFS) do-6_final.sdc do-6_report || { rm -f $@; exit 1; }

$(LANE_REPORTS)/lane_6_final.rpt: $(LANE_RESULTS)/6_final.odb flow/rxeq_lane/report_stage.tcl
	$(LANE_STAGE_REPORT) LANE_STAGE=6_final RUN_LOG_NAME_STEM=6_2_lane_report || { rm -f $@; exit 1; }

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds || { rm -f $@; exit 1; }

# repair of the last misses on the routed tile, as its own flow variant
$(LANE_KEYS)/eco: $(LANE_RESULTS)/6_final.odb lane-key-force
	$(call lane_key,cat $(LANE_KEYS)/final flow/rxeq_lane/eco.tcl $(LANE_CONFIG))

$(LANE_ECO_RESULTS)/6_final.odb: $(LANE_KEYS)/eco
	$(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/rxeq_lane/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
		LANE_ECO_SOURCE=$(abspath $(LANE_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ORFS) FLOW_VARIANT=eco do-6_report || { rm -f $@; exit 1; }

$(LANE_ECO_REPORTS)/lane_6_final.rpt: $(LANE_ECO_RESULTS)/6_final.odb flow/rxeq_lane/report_stage.tcl
	$(LANE_STAGE_REPORT) FLOW_VARIANT=eco LANE_STAGE=6_final RUN_LOG_NAME_STEM=7_2_lane_report || { rm -f $@; exit 1; }

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_final.odb
	$(LANE_ORFS) FLOW_VARIANT=eco do-gds || { rm -f $@; exit 1; }

# picture of the routed tile
lane-picture: $(LANE_ECO_RESULTS)/6_final.odb
	mkdir -p build/pictures
	PICTURE_ODB=$(abspath $<) PICTURE_PNG=$(abspath build/pictures/rxeq_lane_route.png) \
		PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/common/picture.tcl

# checks on the placed tile
lane-check: lane-place
	python3 scripts/check_floorplan.py --config $(LANE_CONFIG) --report $(LANE_REPORTS)/lane_place.json

# the same with the routed tile's utilization, taps included
lane-check-routed: lane-place lane-eco
	python3 scripts/check_floorplan.py --config $(LANE_CONFIG) --report $(LANE_REPORTS)/lane_place.json \
		--routed $(LANE_ECO_REPORTS)/lane_6_final.rpt

lane-early: lane-place
	signoff run signoff/rxeq_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff_early_lane -j $(LANE_THREADS)

lane-clean:
	rm -rf $(LANE_WORK)
