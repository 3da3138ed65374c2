read_db $::env(FLOW_DATABASE)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# the routed picture keeps the signal layers, the placed one shows cells only
if { [info exists ::env(FLOW_IMAGE_WIRES)] } {
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  set pixel [expr {$width / 700}]
} else {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  set pixel [expr {$width / 1000}]
}
save_image -area [list 0 0 $width $height] -resolution $pixel $::env(FLOW_IMAGE)
exit
