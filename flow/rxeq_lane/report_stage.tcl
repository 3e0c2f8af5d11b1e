set stage $::env(LANE_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics of the stage
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $stage].spef
  }
}

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cells
set cell_area 0.0
set counts {cells 0 buffers 0 hold_cells 0 clock_buffers 0 slvt 0}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts cells
  if {[regexp {^BUF} $name]} { dict incr counts buffers }
  if {[regexp {^HB} $name]} { dict incr counts hold_cells }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock_buffers }
  if {[regexp {_SL$} $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / ([um [$core dx]] * [um [$core dy]])}]

# worst endpoint of each path, by clock
proc endpoint_slacks {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max 0.0] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    lappend worst [list [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $worst
}
set rows {}
set failing_paths {}
foreach {delay corner} {max slow min fast min slow} {
  set paths [endpoint_slacks $delay $corner]
  foreach clock {clk_lane clk_core} {
    set wns 0.0
    set tns 0.0
    set failing 0
    foreach path $paths {
      lassign $path name slack
      if {$name ne $clock} continue
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
      incr failing
    }
    lappend rows [list $clock [expr {$delay eq "max" ? "setup" : "hold"}] $corner $wns $tns $failing]
  }
  foreach path [lrange $paths 0 24] {
    lappend failing_paths [list [expr {$delay eq "max" ? "setup" : "hold"}] $corner {*}$path]
  }
}

# global routing overflow, from the stage's log
set overflow ""
if {$stage eq "5_1_grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical all]} {
      set overflow $all
    }
  }
  close $log
  if {$overflow eq ""} {
    utl::error FLW 930 "report_stage.tcl: no overflow figure in 5_1_grt.log"
  }
}

# report
set file [open $::env(REPORTS_DIR)/lane_$stage.rpt w]
puts $file [format "%s: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" $stage [dict get $counts cells] \
  $cell_area $utilization [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $file "counts: $counts"
puts $file [format "taps: %.1f um2, utilization with taps %.1f%%" $tap_area $with_taps]
if {$overflow ne ""} {
  puts $file "global route overflow: $overflow"
}
foreach row $rows {
  puts $file [format "%-8s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps  failing %d" {*}$row]
}
puts $file "\nfailing endpoints, worst first"
foreach path $failing_paths {
  puts $file [format "  %-5s %-4s %-8s %7.1f ps  %s -> %s" {*}$path]
}
close $file

report_clock_skew >> $::env(REPORTS_DIR)/lane_$stage.rpt
report_clock_latency >> $::env(REPORTS_DIR)/lane_$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/lane_$stage.rpt
puts [exec cat $::env(REPORTS_DIR)/lane_$stage.rpt]

# gate for detailed routing
# Routing starts only from a global route with no overflow, setup within
# LANE_ROUTE_SETUP_PS and hold within LANE_ROUTE_HOLD_PS, since the router
# keeps neither an overflow nor a miss from being fixed more cheaply here.
if {$stage eq "5_1_grt"} {
  set worst_setup 0.0
  set worst_hold 0.0
  foreach row $rows {
    lassign $row clock check corner wns
    if {$check eq "setup"} {
      set worst_setup [expr {min($worst_setup, $wns)}]
    } else {
      set worst_hold [expr {min($worst_hold, $wns)}]
    }
  }
  set reasons {}
  if {$overflow > 0} {
    lappend reasons "overflow $overflow"
  }
  if {$worst_setup < -$::env(LANE_ROUTE_SETUP_PS)} {
    lappend reasons [format "setup %.1f ps" $worst_setup]
  }
  if {$worst_hold < -$::env(LANE_ROUTE_HOLD_PS)} {
    lappend reasons [format "hold %.1f ps" $worst_hold]
  }
  set gate [open $::env(REPORTS_DIR)/lane_route_gate.txt w]
  puts $gate [expr {[llength $reasons] ? "fail: [join $reasons {, }]" : "pass"}]
  close $gate
}
