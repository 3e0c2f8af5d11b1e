source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE).odb
read_sdc $::env(TOP_ECO_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed top
# ASAP7 has one set of extraction rules, which serves both corners. The
# final report's extraction is read, because extract_parasitics drops the
# router's patches from the database in memory.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_ECO_SOURCE).spef
}

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  return [expr {$setup < 0 || $hold < 0}]
}

# clock leaf nets with slow sinks
# Sign-off holds every clock pin to 60 ps at TT, where this platform's slews
# read about 8% below those at SS. A leaf net with a sink over
# TOP_CLOCK_SLEW_PS at SS gets a second driver for its farther half, in
# parallel with the first, so that the sinks' latency stays balanced.
proc slow_clock_nets {} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(TOP_CLOCK_SLEW_PS)} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict keys $nets]
}

proc split_clock_net {block name} {
  set net [$block findNet $name]
  set driver_term {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_term $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set driver [$driver_term getInst]
  lassign [$driver getLocation] x0 y0
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]

  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set branch [odb::dbNet_create $block "${name}_split"]
  $branch setSigType CLOCK
  foreach mterm [[$driver getMaster] getMTerms] {
    set iterm [$driver findITerm [$mterm getName]]
    if {[$iterm isInputSignal]} {
      [$clone findITerm [$mterm getName]] connect [$iterm getNet]
      lappend ::split_nets [$iterm getNet]
    }
  }
  [$clone findITerm [[$driver_term getMTerm] getName]] connect $branch
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  lappend ::split_nets $net $branch
  puts "eco: $name split, [llength $far] of [llength $sinks] sinks to [$clone getName]"
}

set results $::env(RESULTS_DIR)
set slow_clocks [slow_clock_nets]
puts "eco: [llength $slow_clocks] clock nets with a sink over $::env(TOP_CLOCK_SLEW_PS) ps"
if {![violations] && ![llength $slow_clocks]} {
  puts "eco: nothing to repair, the routed database is kept"
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  exit
}

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair with the extracted parasitics
# Only new and resized cells may move, so every other cell is locked around
# the legalizer and placed again after it.
remove_fillers
global_route -start_incremental
set split_nets {}
foreach name $slow_clocks {
  split_clock_net $block $name
}
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
set hold_cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
set_dont_use $hold_cells

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The router can then find no access to a pin beside a new cell on a net
# that kept its wires (DRT-1231), so the nets of every cell within a few
# microns of a new or moved one are routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed [$inst getBBox]
  }
}
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach near $changed {
    if {[$box xMax] + $reach < [$near xMin] || [$near xMax] + $reach < [$box xMin]
        || [$box yMax] + $reach < [$near yMin] || [$near yMax] + $reach < [$box yMin]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
foreach net $split_nets {
  dict set touched [$net getName] $net
}
# Rerouting only these nets stopped twice in the second pass with DRT-1231
# on a pin far from every changed cell (u_engine/sram_write_data_q[43], D,
# 40 um from the nearest one), where the router tore up an unchanged net
# and found no access point for its pin. With TOP_ECO_REROUTE = all every
# signal net loses its wires and keeps its guides, so the router computes
# access for every pin, as in the routing stage.
if {$::env(TOP_ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
} elseif {$::env(TOP_ECO_REROUTE) ne "near"} {
  error "eco: TOP_ECO_REROUTE is $::env(TOP_ECO_REROUTE), not all or near"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# detailed route, as the routing stage runs it
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$arguments -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# timing after the repair, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
violations
puts "eco: [llength [slow_clock_nets]] clock nets with a sink over $::env(TOP_CLOCK_SLEW_PS) ps after the repair"
