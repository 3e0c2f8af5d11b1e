# Placement of the tile by unit, with pins and straps, and the cells of a
# functional ECO marked. The picture is drawn in the GUI, which this script
# opens on itself once the database is read.
if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [info script]" false
} else {
  set block [ord::get_db_block]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # one highlight group per unit, the ECO's cells last so that they stay on top
  set units {
    0 {u_slicer u_resolve}
    1 {u_thresholds u_error_slicer}
    2 {u_pd u_loop}
    3 {u_lms}
    4 {u_eye}
    5 {u_regs u_link u_lane_reset u_core_reset}
  }
  set eco {}
  if {[info exists ::env(PICTURE_ECO_CELLS)]} {
    set file [open $::env(PICTURE_ECO_CELLS)]
    set eco [split [string trim [read $file]] "\n"]
    close $file
  }
  # the netlist names buses plainly, the database escapes their brackets
  set eco_set [dict create]
  set eco_insts {}
  foreach name $eco {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst eq "NULL"} {
      puts "unit picture: ECO cell $name is not in the database"
      exit 1
    }
    dict set eco_set [$inst getName] 1
    lappend eco_insts $inst
  }

  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_set $name]} { continue }
    set top [lindex [split $name "/"] 0]
    foreach {group prefixes} $units {
      if {[lsearch -exact $prefixes $top] >= 0} {
        gui::highlight_inst $name $group
        dict incr counts $group
        break
      }
    }
  }
  set marked 0
  foreach inst $eco_insts {
    gui::highlight_inst [$inst getName] 7
    incr marked
  }
  foreach {group prefixes} $units {
    puts "unit picture: group $group ($prefixes): [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] cells"
  }
  puts "unit picture: group 7 (ECO): $marked cells"

  # cells, pins and the power straps, without signal wiring
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    puts "unit picture: no picture written"
    exit 1
  }
  exit 0
}
