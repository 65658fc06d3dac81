# Placement picture: cells, macros and pins, no power grid or routing. One pixel is
# 0.75 um, which keeps the file under 300 KB.
read_db $::env(STLF_DB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -resolution 0.75 $::env(STLF_IMAGE)
} false
if {![file exists $::env(STLF_IMAGE)]} {
  error "image: $::env(STLF_IMAGE) was not written"
}
puts "image: $::env(STLF_IMAGE) [file size $::env(STLF_IMAGE)] bytes"
