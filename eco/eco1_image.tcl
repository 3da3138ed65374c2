read_db $::env(ECO1_DATABASE)
set block [ord::get_db_block]

# area around the ECO's cells, with them and their nets highlighted
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match eco1_* $name] && ![string match eco1_fill_* $name] } {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    gui::highlight_inst $name 0
  }
}
foreach net [$block getNets] {
  if { [string match eco1_* [$net getName]] } {
    gui::highlight_net [$net getName] 1
  }
}
set margin 20000
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -area $area -width 700 $::env(ECO1_IMAGE)
exit
