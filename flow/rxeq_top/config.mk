export DESIGN_NAME = rxeq_top
export DESIGN_NICKNAME = rxeq_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/rxeq_top
export TOP_FLOW
export TOP_COMMON = $(TOP_ROOT)/flow/common
export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints

# tile abstract
# lane-views writes these from the tile's database. A make variable of the
# same name on the command line points the top at other views.
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/rxeq_lane/views_final
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/rxeq_lane.lef
TOP_LANE_LIB_SLOW ?= $(TOP_LANE_VIEWS)/rxeq_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(TOP_LANE_VIEWS)/rxeq_lane_fast.lib
TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
TOP_FILE_LIST ?= $(TOP_ROOT)/rtl/files_top.f
TOP_RTL = $(foreach file,$(shell grep -v -e '^\s*//' -e '^\s*[-+]' -e '^\s*$$' $(TOP_FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(TOP_ROOT)/$(file)))
export SDC_FILE = $(TOP_CONSTRAINTS)/rxeq_top_flow.sdc
# The tile enters synthesis as its Liberty cell. Its own RTL stays out,
# because slang would give the instances the module's parameters, which the
# cell lacks.
export VERILOG_FILES = $(filter-out %/rxeq_lane.sv,$(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
# ABC maps for the core clock, and adders go through ABC too, because the
# kit's full and half adder cells chain into ripple paths of about 2 ns.
export ABC_CLOCK_PERIOD_IN_PS = 1862
export ADDER_MAP_FILE =
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(TOP_LANE_LEF) $(TOP_SRAM_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIB_SLOW) $(TOP_SRAM_LIB)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_LIB_SLOW) $(TOP_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_LIB_FAST) $(TOP_SRAM_LIB)

# floorplan
# The outline, tiles, SRAMs, pins and channel blockages come from
# floorplan.tcl, which sizes the die from the tile's abstract. The
# utilization here only satisfies the stock step ahead of it.
export CORE_UTILIZATION = 30
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TOP_CHANNEL_UM = 6.0
export TOP_SOUTH_STRIP_UM = 16.2
export TOP_NORTH_STRIP_UM = 25.38
export TOP_LOGIC_UTILIZATION = 0.45
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# centre of the tile's first M5 strap from the tile's origin: its 0.432 um
# margin and the 1.642 um offset of LANE_M5_STRAPS in the tile's settings
export TOP_LANE_M5_X = 2.074
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl

# placement
# The top's own cells fill a few percent of the core, and the routability
# loop only reacts to the layers that the tiles block, so it is left off.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# Timing is repaired in post_cts.tcl, after the constraints have been read
# again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# buffers from each clk_laneN port to its tile, port side first
export TOP_LANE_CLOCK_CELLS = BUFx12_ASAP7_75t_L
export TOP_CLOCK_WIRE_UM = 50
# repair margins (ps), set by the hooks so that the floorplan's own repair
# keeps its defaults
export TOP_SETUP_MARGIN = 15
export TOP_HOLD_MARGIN = 10
export TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# report_stage.tcl writes each stage's figures, so the stock metrics are off.
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
# The routed top read hold up to 11 ps worse than the global route at the
# management inputs, so hold is repaired to a wider margin here (ps).
export TOP_GRT_HOLD_MARGIN = 20
# The shared link bus runs 100 um and more, and sign-off's extraction gave
# such nets up to 10% more slew than the global route's estimate, while a
# second global route gave them 10% more again. The repair keeps a margin (%).
export SLEW_MARGIN = 30
export CAP_MARGIN = 15

# detailed route

# fill

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# gds
# The tile's layout comes from its own flow. The kit's SRAM has no layout.
TOP_LANE_GDS ?= $(TOP_ROOT)/build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.gds
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128

# eco
# Sign-off's clock pin limit is 60 ps at TT, which reads about 65 ps at SS;
# the repair round splits leaf nets with a sink over this at SS (ps).
export TOP_CLOCK_SLEW_PS = 55
# Nets that the repair round routes again: all (every signal net loses its
# wires and keeps its guides) or near (the nets of changed cells and of
# every cell within 3 um of one). With near, detailed routing stopped twice
# with DRT-1231 on an unchanged pin 40 um from the changed cells.
export TOP_ECO_REROUTE = all
