# Layout picture

# The session reads the database, then runs this file again inside a
# headless view (openroad -exit, QT_QPA_PLATFORM=offscreen).
if {![info exists ::image_view]} {
  set ::image_view 1
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit

  # Show cells, banks, pins and blockages, without the power grid
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Show the wires of the layers in IMAGE_LAYERS alone, where it is given
  if {[info exists ::env(IMAGE_LAYERS)] && $::env(IMAGE_LAYERS) ne ""} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(IMAGE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }

  # Write about 2,000 pixels across the die
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 2000.0}] $::env(IMAGE_PNG)
  puts "image: wrote $::env(IMAGE_PNG)"
}
