# antenna diodes at the SRAMs
# Sign-off's antenna check sees an SRAM only through its LEF, not the wire and gates inside it, and the LEF
# gives each SRAM input up to 16.4 um2 of Metal2 inside the macro on 0.2 um2 of gate, 41% of the kit's
# cumulative limit of 200, before any wire of the block. Each SRAM input therefore gets an sg13g2_antennanp
# at the nearest free site beyond the 20 um keep-out band on its pin edge, and each gate that an SRAM
# output drives gets one beside it, after the last timing repair at global route and again after the
# ECO's edits and repairs. A diode counts only from the metal that joins it, so it stands where the
# shortest wire to the pin runs on Metal2. The procedure is idempotent: a pin or gate that already has a
# diode on its net within reach gets no second one.

proc macro_pins_on_top { macro } {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      return [expr {[[$iterm getBBox] yMin] > ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return 0
}

# a diode on net within reach (dbu, Manhattan) of x y
proc macro_diode_near { net x y reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "sg13g2_antennanp" } {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if { $dx + $dy <= $reach } {
      return 1
    }
  }
  return 0
}

proc macro_diode_create { net name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  return $diode
}

# input_reach_um: a diode this close to an SRAM input pin protects it; gate_reach_um: likewise for a gate
# that an SRAM output drives. The diodes are made PLACED, at the pin just outside the keep-out band or
# beside the gate, for the caller's legalization; the list of them is returned.
proc protect_macro_pins { {input_reach_um 80} {gate_reach_um 50} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  # the keep-out band on the pin edge is 20 um deep (flow/keepout.tcl), and no cell may enter it
  set band [expr {20 * $dbu}]
  set input_reach [expr {$input_reach_um * $dbu}]
  set gate_reach [expr {$gate_reach_um * $dbu}]
  set made {}
  set serial 0
  while { [$block findInst "macro_diode_$serial"] ne "NULL" } {
    incr serial
  }
  set input_diodes 0
  set gate_diodes 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set macro_box [$macro getBBox]
    if { [macro_pins_on_top $macro] } {
      set input_y [expr {[$macro_box yMax] + $band}]
    } else {
      set input_y [expr {[$macro_box yMin] - $band - [$master getHeight]}]
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
        if { [macro_diode_near $net $pin_x $pin_y $input_reach] } {
          continue
        }
        set diode [macro_diode_create $net "macro_diode_$serial"]
        incr serial
        $diode setLocation [expr {$pin_x - $width / 2}] $input_y
        $diode setPlacementStatus PLACED
        lappend made $diode
        incr input_diodes
      } elseif { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if { $inst eq $macro || ![$sink isInputSignal] || [[$inst getMaster] isBlock]
               || [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
            continue
          }
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if { [macro_diode_near $net $x $y $gate_reach] } {
            continue
          }
          set diode [macro_diode_create $net "macro_diode_$serial"]
          incr serial
          $diode setLocation [$box xMax] [$box yMin]
          $diode setPlacementStatus PLACED
          lappend made $diode
          incr gate_diodes
        }
      }
    }
  }
  utl::report "macro diodes: $input_diodes at SRAM inputs, $gate_diodes beside gates that SRAM outputs drive"
  return $made
}

# Diodes are made, the other cells held where they are while the new ones are legalized, and the supplies
# connected. Callers that legalize on their own call protect_macro_pins directly.
proc protect_macro_pins_placed { } {
  set made [protect_macro_pins]
  set new [dict create]
  foreach diode $made {
    dict set new $diode 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  return $made
}
