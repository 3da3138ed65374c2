set dir $::env(HANDOFF_DIR)
set faults 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::faults
}

foreach file [list $dir/keady_dmc.lef $dir/keady_dmc.pg.v] {
  if { ![file exists $file] || [file size $file] == 0 } {
    puts "FAIL: [file tail $file] is missing or empty"
    exit 1
  }
}

# netlist with supply pins
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
if { [catch { read_verilog $dir/keady_dmc.pg.v; link_design keady_dmc } message] } {
  puts "FAIL: keady_dmc.pg.v does not link against the kit's LEF: $message"
  exit 1
}
set block [ord::get_db_block]
set unconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}] } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins in keady_dmc.pg.v are not on VDD or VSS"
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
puts [format "netlist %-25s %5.2f MB  %d instances, %d supply pins on VDD and VSS, %d ports" keady_dmc.pg.v \
  [expr {[file size $dir/keady_dmc.pg.v] / 1e6}] [llength [$block getInsts]] [expr {$supply_pins - $unconnected}] \
  [dict size $ports]]

# abstract
# The chip routes on TopMetal2 over the block and joins its supplies there, so nothing of the block may lie
# on that layer, and every lower layer must be covered except where a pin is reached.
if { [catch { read_lef $dir/keady_dmc.lef } message] } {
  puts "FAIL: keady_dmc.lef does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster keady_dmc]
if { $master eq "NULL" } {
  puts "FAIL: keady_dmc.lef has no macro keady_dmc"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

set pin_layers [dict create]
set pin_boxes [dict create]
set signal_pins [dict create]
set supply_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if { [llength $boxes] == 0 } {
    fail "pin $name has no shape"
  }
  if { ![dict exists $ports $name] } {
    fail "pin $name is not a port of the netlist"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict incr supply_shapes "$name $layer"
    } else {
      dict set pin_layers $layer $name 1
      dict set signal_pins $name 1
    }
  }
}
foreach name [dict keys $ports] {
  if { [$master findMTerm $name] eq "NULL" } {
    fail "port $name of the netlist has no pin in keady_dmc.lef"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" || [$mterm getSigType] ne $type } {
    fail "keady_dmc.lef has no $type pin $name"
  } elseif { ![dict exists $supply_shapes "$name TopMetal1"] } {
    fail "supply pin $name has no shape on TopMetal1"
  }
}
dict for {key count} $supply_shapes {
  if { [lindex $key 1] ne "TopMetal1" } {
    fail "supply pin [lindex $key 0] has $count shapes on [lindex $key 1]"
  }
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if { [lsort [dict keys $obstructions]] ne [lsort $expected] } {
  fail "keady_dmc.lef obstructs [lsort [dict keys $obstructions]] instead of [join $expected {, }]"
}
if { [dict exists $pin_boxes TopMetal2] || [dict exists $obstructions TopMetal2] } {
  fail "keady_dmc.lef has shapes on TopMetal2"
}

# pins clear of obstructions
set covered 0
dict for {layer boxes} $pin_boxes {
  if { ![dict exists $obstructions $layer] } {
    continue
  }
  foreach pin $boxes {
    lassign $pin pin_left pin_bottom pin_right pin_top
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction left bottom right top
      if { $pin_left < $right && $left < $pin_right && $pin_bottom < $top && $bottom < $pin_top } {
        incr covered
        break
      }
    }
  }
}
if { $covered > 0 } {
  fail "$covered pin shapes lie under an obstruction"
}

set layers [lmap layer [lsort [dict keys $pin_layers]] { format "%s %d" $layer [dict size [dict get $pin_layers $layer]] }]
set straps [lmap name {VDD VSS} { format "%s %d" $name [expr {[dict exists $supply_shapes "$name TopMetal1"] ? [dict get $supply_shapes "$name TopMetal1"] : 0}] }]
puts [format "lef     %-25s %5.2f MB  %.2f x %.2f um, %d signal pins (%s), supply shapes on TopMetal1 (%s), obstructions %d rectangles on %s" \
  keady_dmc.lef [expr {[file size $dir/keady_dmc.lef] / 1e6}] $width $height \
  [dict size $signal_pins] [join $layers {, }] [join $straps {, }] \
  [llength [$master getObstructions]] [join [lsort [dict keys $obstructions]] {, }]]

if { $faults > 0 } {
  puts "handoff_read_layout: $faults faults"
  exit 1
}
puts "handoff_read_layout: pass"
