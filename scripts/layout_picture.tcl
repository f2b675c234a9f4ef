source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)

# Display controls work only inside the viewer, which gui::show opens
# offscreen and closes again after the drawing.
proc draw_placement {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {[info exists ::env(HIGHLIGHT)]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $::env(HIGHLIGHT) [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
      }
    }
  }
  if {[info exists ::env(HIGHLIGHT_NETS)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach pattern $::env(HIGHLIGHT_NETS) {
      select -type Net -name $pattern -highlight 1
    }
  }
  if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width 640 $image
  } else {
    save_image -width 640 $image
  }
}
gui::show [list draw_placement [file normalize $::env(IMAGE_FILE)]] false
