set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# south edge
# Each symbol's data and monitor bits sit together, in symbol order, with the
# clock, the reset and the phase codes in the middle of the edge.
set south {}
for {set symbol 0} {$symbol < 24} {incr symbol} {
  if {$symbol == 12} {
    lappend south {*}[bus phy_phase 0 6] clk_lane rst_lane_n {*}[bus phy_mon_phase 0 6]
  }
  lappend south {*}[bus phy_data [expr {6 * $symbol}] [expr {6 * $symbol + 5}]]
  lappend south {*}[bus phy_mon [expr {6 * $symbol}] [expr {6 * $symbol + 5}]]
}

# north edge
# Decisions at the west end, then the link's request side, the core clock and
# reset, the link's response side, the eye results and the scan ports.
set north [list dec_valid {*}[bus dec_data 0 23]]
lappend north link_req_valid link_req_ready link_req_write
lappend north {*}[bus link_req_addr 0 7] {*}[bus link_req_wdata 0 31]
lappend north rst_core_n clk_core
lappend north link_rsp_valid link_rsp_error {*}[bus link_rsp_rdata 0 31] link_lane_reset
lappend north eye_valid eye_ready {*}[bus eye_phase 0 5] {*}[bus eye_offset 0 5] {*}[bus eye_count 0 31]
lappend north scan_en {*}[bus scan_in 0 4] {*}[bus scan_out 0 4]

# every port is placed, once
set listed [concat $south $north]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed $name] < 0} {
    utl::error FLW 901 "pins.tcl: port $name has no edge"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 902 "pins.tcl: a port is listed twice"
}

# M5 tracks under the power straps
# Pins on M5 keep clear of the straps' columns, so that their wires can run
# straight in from the pin. pdngen centres the first strap of each pair on
# the offset. A pin's centre stays half its width plus the wide-metal
# spacing of 0.072 um from a strap's edge.
lassign $::env(LANE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_columns {}
set clearance 0.084
for {set x [expr {[$core xMin] / double($dbu) + $strap_offset}]} \
    {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_columns [list [expr {$x - $strap_width / 2 - $clearance}] \
    [expr {$x + 1.5 * $strap_width + $strap_spacing + $clearance}]]
}

proc free_tracks {tracks low high keepout} {
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set blocked 0
    foreach span $keepout {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# pins alternate between M3 and M5 along each edge
# Each layer's pins are spread evenly over that layer's free tracks, so
# every pin has free tracks on both sides.
set inset 0.5
set length 0.216
set layers {M3 M5}
set widths {M3 0.018 M5 0.024}
set low [expr {[$die xMin] / double($dbu) + $inset}]
set high [expr {[$die xMax] / double($dbu) - $inset}]
set tracks {}
foreach layer $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set all [lmap x [$grid getGridX] {expr {$x / double($dbu)}}]
  set keepout [expr {$layer eq "M5" ? $strap_columns : {}}]
  dict set tracks $layer [free_tracks $all $low $high $keepout]
}
foreach {edge names y} [list south $south [expr {[$die yMin] / double($dbu)}] \
                            north $north [expr {[$die yMax] / double($dbu)}]] {
  set by_layer {M3 {} M5 {}}
  set index 0
  foreach name $names {
    dict lappend by_layer [lindex $layers [expr {$index % 2}]] $name
    incr index
  }
  set least_gap {}
  foreach layer $layers {
    set free [dict get $tracks $layer]
    set pins [dict get $by_layer $layer]
    set count [llength $pins]
    if {$count > [llength $free]} {
      utl::error FLW 903 "pins.tcl: $count pins on $layer on the $edge edge, [llength $free] free tracks"
    }
    set previous -1
    set index 0
    foreach name $pins {
      set slot [expr {int(($index + 0.5) * [llength $free] / $count)}]
      if {$previous >= 0} {
        set gap [expr {$slot - $previous - 1}]
        dict set least_gap $layer [expr {[dict exists $least_gap $layer] ? min([dict get $least_gap $layer], $gap) : $gap}]
      }
      set previous $slot
      place_pin -pin_name $name -layer $layer -location [list [lindex $free $slot] $y] \
        -pin_size [list [dict get $widths $layer] $length] -force_to_die_boundary
      incr index
    }
  }
  puts "lane pins: [llength $names] on the $edge edge, [llength [dict get $by_layer M3]] on M3 and [llength [dict get $by_layer M5]] on M5, at least [dict get $least_gap M3] and [dict get $least_gap M5] free tracks between pins"
}
