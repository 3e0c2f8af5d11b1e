export DESIGN_NAME = rxeq_lane
export DESIGN_NICKNAME = rxeq_lane
export PLATFORM = asap7

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_FLOW = $(LANE_ROOT)/flow/rxeq_lane
export LANE_COMMON = $(LANE_ROOT)/flow/common
export LANE_CONSTRAINTS = $(LANE_ROOT)/constraints

# synthesis
LANE_FILE_LIST ?= $(LANE_ROOT)/rtl/files_lane.f
export VERILOG_FILES = $(foreach file,$(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(LANE_FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(LANE_ROOT)/$(file)))
export SDC_FILE = $(LANE_CONSTRAINTS)/rxeq_lane_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 931

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# outline.tcl sizes the core from the synthesized netlist before the stock
# step reads DIE_AREA and CORE_AREA, and pins.tcl places the pins by group.
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
# The routed tile at RTL freeze holds 2,810.9 um2 of cells and taps (its
# sign-off run's utilisation_pct, 61.3%, of a 33.696 x 136.08 um core). At
# 58% that needs 4,846.4 um2 of core, which at the kept height of 136.08 um
# is 35.614 um wide, rounded up to 35.856 um on the 0.432 um grid: a die of
# 36.720 x 137.16 um (5,036.5 um2), 57.6% at the freeze figure.
export LANE_UTILIZATION = 0.58
export LANE_OUTLINE_AREA = 2810.9
export LANE_CORE_HEIGHT = 136.08
export LANE_ASPECT = 4.0
export LANE_MARGIN_X = 0.432
export LANE_MARGIN_Y = 0.54
export LANE_FENCE_UTILIZATION = 0.58
# Both levels use the kit's regular-Vt tap, the same well tie, so that the
# top's n-well trace takes the tiles' taps for its own.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
# hold cells in front of each sample input's port register
export LANE_INPUT_HOLD_CELL = HB4xp67_ASAP7_75t_R
export LANE_INPUT_HOLD_CELLS = 5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# report_place.tcl writes the placed figures, so the stock metrics are off.
export SKIP_REPORT_METRICS = 1

# power grid
# M5 straps as width, spacing of the pair, pitch and offset (um), and M6
# straps likewise. Seven M5 pairs, centred on the 35.856 um core, leave
# 1.58 um of M2 rail beyond the outer pairs and 2.54 um between pairs, so no
# cell is farther from a strap than in the 33.696 um core with the same
# pitch. Six pairs had left 5 um at the east edge, and twice the drop there.
# The offset keeps the straps on the same M5 track phase (0.048 um pitch)
# as before: 1.642 = 0.49 + 24 x 0.048.
export LANE_M5_STRAPS = 0.12 0.072 5.4 1.642
export LANE_M6_STRAPS = 0.288 0.096 5.4 0.513

# placement
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/pre_detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# clock gates that drive at most this many registers within this half
# perimeter (um) get no tree of their own
export LANE_GATE_CELL = ICGx5_ASAP7_75t_SL
export LANE_GATE_SINKS = 50
export LANE_GATE_SPAN = 40
# repair margins (ps), set by the hooks so that the floorplan's own repair
# keeps its defaults
export LANE_SETUP_MARGIN = 5
export LANE_HOLD_MARGIN = 10
export LANE_SKEW_PS = 30
export LANE_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
# Slews came out up to 20% over the global route's estimate once extracted,
# so the repair there keeps that margin.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl
export LANE_SLEW_MARGIN = 20

# detailed route

# fill

# final report

# eco
export LANE_ECO_SLEW_MARGIN = 10
