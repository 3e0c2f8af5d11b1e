set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell area, with every plain flop at its scan twin's size
# The flow swaps the flops after this step, so the outline is sized for the
# scanned netlist.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# grid
# The width is a multiple of 0.432 um (8 sites, 12 M3 tracks, 9 M5 tracks)
# and the height a multiple of 2.16 um (8 rows, 45 M4 tracks), so every tile
# instance sees the same tracks.
set site_height 0.27
set width_step 0.432
set height_step 2.16
set tap_width 0.108
set tap_distance 25.0

# core at the target utilization
# The outline is taken from the routed tile at RTL freeze, whose cells and
# taps, hold and repair buffers included, fill LANE_OUTLINE_AREA, and not
# from the synthesized netlist, which leaves those out (it gave 61.3%
# after repair). The height is kept, since the lane ports sit on the south
# edge and the core clock enters from the north, and the width is rounded up
# to the 0.432 um grid, so that the routed tile stays at or below the
# target.
set utilization $::env(LANE_UTILIZATION)
set outline_area $::env(LANE_OUTLINE_AREA)
set height $::env(LANE_CORE_HEIGHT)
if {abs($height / $height_step - round($height / $height_step)) > 1e-6} {
  utl::error FLW 930 "outline.tcl: core height $height um is off the $height_step um grid"
}
set core_area [expr {$outline_area / $utilization}]
set width [expr {$width_step * ceil($core_area / $height / $width_step - 1e-9)}]
set rows [expr {round($height / $site_height)}]
set taps_per_row [expr {2 + int(ceil($width / $tap_distance))}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $site_height}]
set placed_area [expr {$cell_area + $scan_growth}]

set margin_x $::env(LANE_MARGIN_X)
set margin_y $::env(LANE_MARGIN_Y)
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set expected [expr {100.0 * $outline_area / ($width * $height)}]
set synthesized [expr {100.0 * ($placed_area + $tap_area) / ($width * $height)}]
set report [open $::env(REPORTS_DIR)/lane_outline.rpt w]
puts $report [format "synthesized cell area  %.1f um2" $cell_area]
puts $report [format "scan twin growth       %.1f um2" $scan_growth]
puts $report [format "tap estimate           %.1f um2" $tap_area]
puts $report [format "core                   %.3f x %.3f um" $width $height]
puts $report [format "die                    %.3f x %.3f um" $die_width $die_height]
puts $report [format "outline area           %.1f um2 (routed tile at RTL freeze)" $outline_area]
puts $report [format "expected utilization   %.1f %% (routed), %.1f %% (synthesized and taps)" $expected $synthesized]
close $report
puts [format "lane outline: core %.3f x %.3f um for %.1f um2 of routed cells, %.1f%% expected (%.1f%% synthesized)" \
  $width $height $outline_area $expected $synthesized]
