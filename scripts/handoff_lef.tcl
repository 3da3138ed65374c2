set output $::env(HANDOFF_DIR)/keady_dmc.lef

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# The writer covers every occupied layer with one obstruction the size of the outline, which also covers
# the block's own pins. Each pin is cut out of its layer's obstruction with one track pitch around it, so
# that no reader of the abstract has to decide whether a covered pin can be reached.
set raw $output.whole
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw
set start [string first "\n  OBS\n" $text]
if { $start < 0 } {
  puts "FAIL: the abstract has no obstructions"
  exit 1
}
set layers [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $text $start end]]
set layers [lmap {line name} $layers { set name }]

# pin shapes by layer
set pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [$layer getPitch]
      dict lappend pins [$layer getName] [odb::newSetFromRect [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

set units [$block getDbUnitsPerMicron]
set obstructions "  OBS\n"
foreach name $layers {
  set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if { [dict exists $pins $name] } {
    set cover [odb::subtractSet $cover [odb::orSets [dict get $pins $name]]]
  }
  append obstructions "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $cover] {
    append obstructions [format "      RECT %s %s %s %s ;\n" {*}[lmap value [list [$rect xMin] [$rect yMin] \
      [$rect xMax] [$rect yMax]] { expr {double($value) / $units} }]]
  }
}
append obstructions "  END\nEND [$block getName]\n\nEND LIBRARY\n"

set channel [open $output w]
puts -nonewline $channel [string range $text 0 $start]
puts -nonewline $channel $obstructions
close $channel
puts "lef [file tail $output]: obstructions on [join $layers {, }], pins cut out"
