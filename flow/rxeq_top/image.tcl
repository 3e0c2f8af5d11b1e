# The picture is drawn in the GUI, which this script opens on itself once
# the database is read.
if {![gui::enabled]} {
  read_db $::env(IMAGE_DB)
  gui::show "source [info script]" false
} else {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # cells, macros and signal pins, without the grid's straps, and the
  # signal wiring once routed
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(IMAGE_ROUTING)]
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
