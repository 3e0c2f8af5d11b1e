source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRECURSOR_SOURCE).odb
read_sdc $::env(PRECURSOR_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells before the patch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# functional patch
remove_fillers
global_route -start_incremental
source $::env(PRECURSOR_EDITS)
foreach {old new} $linkfix_renamed {
  dict set before $new [dict get $before $old]
  dict unset before $old
}

# dead gates
# Every cell whose outputs no longer reach a load is removed, starting from
# the old cones' roots and the removed registers' nets. Objects are held by
# name, since a removed one can't be asked for anything. Nets left without
# pins are destroyed only after the incremental global route: destroyed
# during it, OpenROAD 26Q2 crashed in global_route -end_incremental
# (signal 11 in updateDirtyRoutes).
set pending $linkfix_swept
set swept 0
set swept_nets {}
while {[llength $pending]} {
  lassign [lindex $pending 0] type name
  set pending [lrange $pending 1 end]
  if {$type eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend swept_nets $name
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [list inst [[$iterm getInst] getName]]
      }
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  set loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    } else {
      lappend inputs [list net [$net getName]]
    }
  }
  if {$loaded} continue
  puts "precursor: removed $name ([$master getName])"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      lappend inputs [list net [$net getName]]
    }
  }
  odb::dbInst_destroy $inst
  incr swept
  lappend pending {*}$inputs
}
puts "precursor: $swept dead cells removed"

# new cells go beside the cells that they connect to
# A new cell whose neighbours are all new takes its place from those placed
# before it, pass by pass, so that no cell stays at the origin of the core.
# Nets of more than 16 pins (scan enable, resets, selects) pull a cell
# towards the middle of the tile and are left out. A new register waits
# until no logic cell can be placed, so that it goes beside the logic that
# it feeds and not beside its one input.
set unplaced {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend unplaced $inst
  }
}
set added [llength $unplaced]
set anchors {}
set logic_left 1
set fanout_limit 16
while {[llength $unplaced]} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    if {[[$inst getMaster] isSequential] && $logic_left} {
      lappend waiting $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} continue
        if {[dict exists $before $name]} {
          lassign [$neighbour getLocation] x y
        } elseif {[dict exists $anchors $name]} {
          lassign [dict get $anchors $name] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lappend placed_now $inst [list $x $y]
    } else {
      lappend waiting $inst
    }
  }
  if {![llength $placed_now]} {
    if {$logic_left} {
      set logic_left 0
      set unplaced $waiting
      continue
    }
    if {$fanout_limit < 1000000} {
      set fanout_limit 1000000
      set unplaced $waiting
      continue
    }
    puts "precursor: [llength $waiting] new cells with no placed neighbour"
    exit 1
  }
  set logic_left 1
  foreach {inst location} $placed_now {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set anchors [$inst getName] $location
  }
  set unplaced $waiting
}
puts "precursor: $added cells added"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, renamed, changed or moved cells lose their wires
set touched {}
foreach name [concat $linkfix_touched $swept_nets] {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "precursor: $rerouted nets changed"
global_route -end_incremental

set emptied 0
foreach name $swept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "precursor: $emptied nets without pins destroyed"

# no wire outside the core's width
# Release 1.1's tile has no wire west or east of its core, and its abstract
# takes its obstructions from the wires. The edit's first route took one new
# net on M5 and M6 to 36 nm west of the core, which widened the abstract.
# Routing blockages on the signal layers over the strips between the die's
# and the core's west and east edges keep the router out of them (no pin
# lies on those edges). They are taken out again before the database is
# written, so that the abstract does not carry them.
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set edge_blockages {}
foreach name {M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  foreach {x1 x2} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
    if {$x2 > $x1} {
      lappend edge_blockages [odb::dbObstruction_create $block $layer $x1 [$die yMin] $x2 [$die yMax]]
    }
  }
}
puts "precursor: [llength $edge_blockages] routing blockages beside the core"

# detailed route, as the routing stage runs it
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/precursor_route_drc.rpt {*}$arguments -verbose 1
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# every signal wire stays within the core's width
source [file join [file dirname [info script]] core_wires.tcl]
if {[core_wires_outside $block [$core xMin] [$core xMax]]} {
  puts "precursor: a signal wire lies outside the core's width"
  exit 1
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
