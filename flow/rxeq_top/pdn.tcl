set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# pdngen puts the centre of a VSS strap at the offset from the core's edge
# and VDD one strap and spacing on, half a pitch unless given. This gives
# the offset for a VDD centre.
proc offset_from {vdd_centre start pitch {after {}}} {
  if {$after eq {}} {
    set after [expr {$pitch / 2}]
  }
  set offset [expr {fmod($vdd_centre - $after + $pitch - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile pitch
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxeq_lane"} {
    lappend tile_x [um [lindex [$inst getLocation] 0]]
  }
}
set tile_x [lsort -real $tile_x]
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]

# bumps
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions. bumps.py places them by the same rule.
set bump_pitch 50.0
set columns [expr {int(floor(([um [$die dx]] - 16.0) / $bump_pitch)) + 1}]
set rows [expr {int(floor(([um [$die dy]] - 16.0) / $bump_pitch)) + 1}]
set bump_x [expr {([um [$die dx]] - $bump_pitch * ($columns - 1)) / 2}]
set bump_y [expr {([um [$die dy]] - $bump_pitch * ($rows - 1)) / 2}]
puts [format "pdn: %d x %d bumps, first at %.3f %.3f um" $columns $rows $bump_x $bump_y]

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails and the cell-level mesh
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps in the strips line up with the tile's own M5 columns, which the
# tile's M5 pins keep clear of, so that the ports' wires run straight from
# the die edge to the tile pins. The tile pitch is a multiple of 5.4 um.
set m5_offset [expr {fmod([lindex $tile_x 0] + $::env(TOP_LANE_M5_X) - [um [$core xMin]], 5.4)}]
if {abs(fmod($tile_pitch, 5.4)) > 1e-6 && abs(fmod($tile_pitch, 5.4) - 5.4) > 1e-6} {
  error "tile pitch $tile_pitch um is not a multiple of the 5.4 um M5 strap pitch"
}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $m5_offset]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the tiles
# Nine pairs per tile pitch, so every tile sees its straps at the same
# places. Both straps of a pair stand on M7 tracks (0.064 um), VDD a quarter
# pitch into the tile and VSS a whole number of tracks after it.
set m7_width 0.544
set m7_pitch [expr {$tile_pitch / 9}]
if {abs($m7_pitch / 0.064 - round($m7_pitch / 0.064)) > 1e-6} {
  error "M7 pitch $m7_pitch um is not a whole number of tracks"
}
set m7_half [expr {0.064 * floor($m7_pitch / 2 / 0.064 + 1e-6)}]
set m7_vdd [expr {[lindex $tile_x 0] + $m7_pitch / 4}]
set m7_vdd [expr {0.016 + 0.064 * round(($m7_vdd - 0.016) / 0.064)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [format %.3f [expr {$m7_half - $m7_width}]] -offset [offset_from $m7_vdd [um [$core xMin]] $m7_pitch $m7_half]
puts [format "pdn: M7 pairs every %.3f um, first VDD centre %.3f um into each tile" $m7_pitch \
  [expr {fmod($m7_vdd - [lindex $tile_x 0], $m7_pitch)}]]

# M8 and M9 under the bumps
# Each rail has only half the bumps, so the mesh is wide: 1.6 um straps,
# 3.125 um apart, a pair every 6.25 um. Eight pairs span a bump pitch, and
# every pad covers three straps of each net. pdngen starts each layer with a
# VSS strap, so VDD sits a quarter pitch east of the bump columns, where the
# first column still finds its western VDD strap inside the core, and a
# quarter pitch south of the bump rows. bumps.py fails on a pad with fewer.
set mesh_width 1.6
set mesh_pitch 6.25
set m8_vdd [expr {$bump_y - $mesh_pitch / 4}]
set m9_vdd [expr {$bump_x + $mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [offset_from $m8_vdd [um [$core yMin]] $mesh_pitch] \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [offset_from $m9_vdd [um [$core xMin]] $mesh_pitch] \
  -extend_to_boundary

# The default via arrays between the upper straps break the deck's cut
# spacing, so those connections get explicit cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# The tile's supply pins are its M6 straps, joined to the M7 straps above.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rxeq_lane -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# The SRAM's supply pins are M4 bars across its width. M5 straps pick them
# up, and M6 straps join those to the M7 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
