# The extractor annotates only nets that have wires, and the reports fail on a loaded net without parasitics.
# The nets of a planted fault are therefore drawn again, each load reached by an L on Metal2 from the driver.
# A wire must end inside a pin shape, and the middle of an L-shaped pin is outside it, so the middle of the
# pin's first rectangle is taken.
proc pin_point { iterm } {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set point [odb::new_Point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [[$iterm getInst] getTransform] apply $point
  return [list [$point x] [$point y]]
}

proc draw_case_wires { nets } {
  set tech [ord::get_db_tech]
  set metal1 [$tech findLayer Metal1]
  set via [$tech findVia Via1_XX]
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    lassign [pin_point $driver] from_x from_y
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach iterm $loads {
      lassign [pin_point $iterm] to_x to_y
      $encoder newPath $metal1 ROUTED
      $encoder addPoint $from_x $from_y
      $encoder addITerm $driver
      $encoder addTechVia $via
      if { $to_x != $from_x } {
        $encoder addPoint $to_x $from_y
      }
      if { $to_y != $from_y } {
        $encoder addPoint $to_x $to_y
      }
      $encoder addTechVia $via
      $encoder addITerm $iterm
    }
    $encoder end
  }
}
