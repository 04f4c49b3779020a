#==============================================================================
# layout_image.tcl  Picture of the placed layout
#==============================================================================

read_db $::env(DATABASE)

# The drawing runs inside a headless GUI session. Supply straps would hide
# the cells, so only instances, pins and the pin layers are drawn.
set drawing {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.125 $::env(IMAGE)
}
gui::show $drawing false
