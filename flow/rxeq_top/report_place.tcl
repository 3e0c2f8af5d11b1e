source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mode $::env(TOP_REPORT_MODE)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "report: FAIL $message"
}

# constraints
# The flow's own copy leaves scan_en free and the sign-off modes hold it, so
# each mode's file is read in a session of its own. Every warning while it
# is read counts, because an unmatched name only warns.
set sdc [dict get {func rxeq_top.sdc shift rxeq_top_shift.sdc flow rxeq_top_flow.sdc} $mode]
tee -variable sdc_log -quiet "read_sdc $::env(TOP_CONSTRAINTS)/$sdc"
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$mode constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup
# The resets carry only a maximum delay, so they may lack an input delay. In
# shift mode OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1 and leaves the gated registers untimed, so unconstrained
# endpoints are judged in the other modes.
tee -variable setup_log -quiet {check_setup -verbose}
set section {}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![regexp {input ports? missing set_input_delay} $section]
        && !($mode eq "shift" && [regexp {unconstrained endpoint} $section])} {
      fail "$mode check_setup: $section"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[regexp {input ports? missing set_input_delay} $section] && ![regexp {^rst_(core|lane\d)_n$} $name]} {
      fail "$mode check_setup: $name has no input delay"
    }
  } elseif {[string trim $line] ne ""} {
    fail "$mode check_setup: $line"
  }
}

if {$mode ne "func"} {
  if {[llength $failures]} {
    utl::error FLW 951 "placed top: [llength $failures] failures in mode $mode"
  }
  puts "report: mode $mode clean"
  exit 0
}

# macros
# Every macro is fixed inside the core with its signal pins on their layers'
# tracks. The tiles stand in one row in R0 on the site and row grid, so that
# their rails meet the top's, with channels of at most 10 um. The SRAMs face
# east or west.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $origin $step]
}
set macros {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  lappend macros $inst
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          set layer [[$shape getTechLayer] getName]
        }
      }
    }
    if {![dict exists $tracks $layer]} {
      fail "pin $name/[[$iterm getMTerm] getName] on $layer, which has no tracks"
      continue
    }
    lassign [dict get $tracks $layer] direction origin step
    set pin [$iterm getBBox]
    set centre [expr {$direction eq "HORIZONTAL" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {($centre - $origin) % $step} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track signal pins off their tracks"
  }
  set orient [$inst getOrient]
  switch [$master getName] {
    rxeq_lane {
      lappend tiles [list $x $y [$box xMax] $name]
      if {$orient ne "R0"} {
        fail "tile $name in $orient"
      }
      if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
        fail "tile $name at [expr {$x / double($units)}] [expr {$y / double($units)}] is off the site grid"
      }
    }
    fakeram_256x128 {
      if {$orient ni {R0 MY}} {
        fail "SRAM $name in $orient"
      }
    }
    default {
      fail "macro $name of unknown master [$master getName]"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles placed, not 8"
}
set tiles [lsort -integer -index 0 $tiles]
for {set k 1} {$k < [llength $tiles]} {incr k} {
  lassign [lindex $tiles [expr {$k - 1}]] x0 y0 east0 name0
  lassign [lindex $tiles $k] x1 y1 east1 name1
  set channel [expr {($x1 - $east0) / double($units)}]
  if {$y1 != $y0} {
    fail "tiles $name0 and $name1 stand in different rows"
  }
  if {$channel < 0 || $channel > 10.0} {
    fail [format "channel of %.3f um between %s and %s" $channel $name0 $name1]
  }
}
puts "report: [llength $macros] macros checked"

# standard cells
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
# Each supply pin of every instance, taps and macros included, is on its own
# special net, and each net's grid is one connected piece.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      if {[incr loose] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || ![check_power_grid -net $net]} {
    fail "power grid of $net is not connected"
  }
}

# straps
# Every M7 strap stands on an M7 track, and no top M5 strap runs within the
# wide-metal spacing of a tile's M5 pin, whose port wire runs straight in.
set strap_boxes {M5 {} M7 {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M7}} {
        dict lappend strap_boxes $layer [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}
lassign [dict get $tracks M7] direction origin step
set off_track 0
foreach box [dict get $strap_boxes M7] {
  lassign $box west east south north
  if {(($west + $east) / 2 - $origin) % $step} {
    incr off_track
  }
}
if {$off_track || ![llength [dict get $strap_boxes M7]]} {
  fail "$off_track of [llength [dict get $strap_boxes M7]] M7 strap shapes are off the M7 tracks"
}
set spacing [expr {round(0.072 * $units)}]
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxeq_lane"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set on_m5 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M5"} {
          set on_m5 1
        }
      }
    }
    if {!$on_m5} continue
    foreach box [dict get $strap_boxes M5] {
      lassign $box west east south north
      if {$west < [$pin xMax] + $spacing && $east > [$pin xMin] - $spacing
          && $south <= [$pin yMax] + $units && $north >= [$pin yMin] - $units} {
        lappend crowded "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
}
if {[llength $crowded]} {
  fail "[llength $crowded] tile M5 pins lie within 0.072 um of a top M5 strap, e.g. [lrange $crowded 0 2]"
}
if {!$off_track && ![llength $crowded]} {
  puts "report: [llength [dict get $strap_boxes M7]] M7 strap shapes on their tracks, no tile M5 pin beside a top M5 strap"
}

# timing
proc clock_slacks {side corner} {
  set worst {}
  set total {}
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
      dict set total $clock [expr {$sum + $slack}]
    }
  }
  return [list $worst $total]
}

set report [open $::env(REPORTS_DIR)/top_place.json.new w]
puts $report "\{"
set separator ""
foreach {side corner} {max slow min fast} {
  lassign [clock_slacks $side $corner] worst total
  foreach clock [lsort [dict keys $worst]] {
    set wns [dict get $worst $clock]
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    puts [format "placed %s %-10s %-4s worst %8.1f ps total %10.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold "}] $clock $corner $wns $tns]
    puts -nonewline $report [format "%s\n  \"%s_%s_%s\": \{\"worst_ps\": %.1f, \"total_ps\": %.1f\}" \
      $separator [expr {$side eq "max" ? "setup" : "hold"}] $clock $corner $wns $tns]
    set separator ","
  }
}

# cells and the placer's last overflow
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box dx] * double([$box dy]) / ($units * $units)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    set free [expr {$free - [$box getDX] * double([$box getDY]) / ($units * $units)}]
  }
}
set overflow -1
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {^\s*\d+ \|\s+([0-9.]+) \|} $line -> overflow
}
close $log
if {$overflow < 0} {
  fail "no overflow in the global placement log"
}
puts [format "placed cells %d, area %.1f um2, %.1f%% of %.0f um2 of free rows, overflow %.3f" \
  $cells $area [expr {100.0 * $area / $free}] $free $overflow]
puts $report [format ",\n  \"cells\": %d,\n  \"cell_area_um2\": %.1f,\n  \"utilization_pct\": %.1f,\n  \"overflow\": %.3f\n\}" \
  $cells $area [expr {100.0 * $area / $free}] $overflow]
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/top_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/top_place_hold.rpt

if {[llength $failures]} {
  utl::error FLW 952 "placed top: [llength $failures] failures"
}
file rename -force $::env(REPORTS_DIR)/top_place.json.new $::env(REPORTS_DIR)/top_place.json
