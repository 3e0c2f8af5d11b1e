source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRECURSOR_SOURCE).odb
read_sdc $::env(PRECURSOR_SOURCE).sdc
set block [ord::get_db_block]

# every signal net routed again
# The register link ECO routes only the changed nets, incrementally. This
# ECO changes 6,947 nets in the slicer's corner of the tile. OpenROAD 26Q2
# crashed in global_route -end_incremental (signal 11 in updateDirtyRoutes)
# once the sweep had destroyed some two thousand nets, and stopped on an
# edge usage of 65535 (GRT-0228) with them kept. With the unchanged wires as
# obstacles, a global route of the changed nets alone kept an overflow of
# 9,828, and the detailed router's first pass ended near 50,000 violations
# after ten minutes. Clock nets keep their wires. The global route of all
# signal nets still leaves an overflow of 6,263, mostly on M3 and M5, which
# the detailed router is left to resolve.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "precursor: $rerouted nets lose their wires"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$arguments
global_route -congestion_report_file $::env(REPORTS_DIR)/precursor_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# detailed route, as the routing stage runs it
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/precursor_route_drc.rpt {*}$arguments -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
