# antenna diodes at gates near the cumulative limit, after detailed routing
# OpenROAD's antenna check reads a gate's area from the LEF and the wire from its own model of the route,
# and repair after detailed routing takes only nets over the limit. The kit's deck, run on the GDS with a
# diode or driver protecting a gate only through the metals that join it (make antenna-check), read the D
# gate of u_fab_return.capture_data[43] at 201 on Metal4 where OpenROAD read 199.73 (runs/signoff-14).
# Every gate that OpenROAD reads within a margin of a routing layer's cumulative limit, on a layer where
# no diode or driver joins it, therefore gets an sg13g2_antennanp beside it, and its net is routed again.
# The margin is applied by lowering the layers' cumulative limits for one check and restoring them at once;
# the database is written only with the kit's limits.

# the gates that check_antennas reads above (1 - margin/100) of a cumulative limit, as a list of iterms
proc antenna_margin_gates { margin report } {
  set tech [[ord::get_db] getTech]
  set saved {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule] } {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set limit [$rule getCAR]
    if { $limit > 0 } {
      lappend saved $rule $limit
      $rule setCAR [expr {$limit * (1.0 - $margin / 100.0)}]
    }
  }
  if { [llength $saved] == 0 } {
    error "antenna margin: no routing layer has a cumulative antenna limit"
  }
  set failed [catch { check_antennas -report_file $report } message]
  foreach { rule limit } $saved {
    $rule setCAR $limit
  }
  foreach { rule limit } $saved {
    if { [$rule getCAR] != $limit } {
      error "antenna margin: a cumulative limit was not restored"
    }
  }
  if { $failed } {
    error "antenna margin: check_antennas failed: $message"
  }
  return [antenna_margin_read $report [ant::antenna_violation_count]]
}

# the gates over a cumulative limit in a report of check_antennas that counted expected nets
proc antenna_margin_read { report expected } {
  set block [ord::get_db_block]
  # The report gives, per net, each pin and, per layer, the partial and cumulative ratios, each followed
  # by its required ratio, marked (VIOLATED) when over. Only a cumulative area ratio may be over here,
  # since real violations were repaired before; any other mark or an unread line stops the stage.
  set stream [open $report r]
  set nets 0
  set gates {}
  set net ""
  set pin ""
  set flagged 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (\S+)$} $line -> name] } {
      if { $net ne "" && !$flagged } {
        close $stream
        error "antenna margin: net $net is reported without a cumulative area over the margin"
      }
      set net $name
      set flagged 0
      incr nets
    } elseif { [regexp {^\s+Pin:\s+(\S+) \((\S+)\)$} $line -> name cell] } {
      set pin $name
    } elseif { [regexp {^\s+Layer: (\S+)$} $line] || [regexp {^\s*$} $line] } {
      continue
    } elseif { [regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+[0-9.]+$} $line] } {
      continue
    } elseif { [regexp {^\s+Required ratio:\s+[0-9.]+ \((Gate area|Side area|Cumulative area|Cumulative side area)\)( \(VIOLATED\))?\s*$} \
                 $line -> kind violated] } {
      if { $violated eq "" } {
        continue
      }
      if { $kind ne "Cumulative area" } {
        close $stream
        error "antenna margin: $pin on net $net is over its $kind limit, which the repair before should have met"
      }
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        close $stream
        error "antenna margin: no pin $pin in the design"
      }
      if { [lsearch -exact $gates $iterm] < 0 } {
        lappend gates $iterm
      }
      set flagged 1
    } else {
      close $stream
      error "antenna margin: unread line in $report: $line"
    }
  }
  close $stream
  if { $net ne "" && !$flagged } {
    error "antenna margin: net $net is reported without a cumulative area over the margin"
  }
  if { $nets != $expected } {
    error "antenna margin: $nets nets read from $report, check_antennas counted $expected"
  }
  return $gates
}

# A diode beside each gate near the limit, legalized while every other cell stays where it is; the nets
# that take a diode lose their wires and are routed again, first globally, then in detail by the caller's
# route command. A gate with a diode on its net within reach_um gets no second one, since the router joined
# the first one to a higher metal than the gate's own wire. Returns the number of diodes made.
proc antenna_margin_repair { margin reach_um report route_command } {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set gates {}
  foreach iterm [antenna_margin_gates $margin $report] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [macro_diode_near [$iterm getNet] $x $y $reach] } {
      utl::report "antenna margin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has a diode within\
        $reach_um um"
    } else {
      lappend gates $iterm
    }
  }
  if { [llength $gates] == 0 } {
    return 0
  }
  set serial 0
  while { [$block findInst "margin_diode_$serial"] ne "NULL" } {
    incr serial
  }
  global_route -start_incremental
  set made [dict create]
  set nets [dict create]
  foreach iterm $gates {
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set diode [macro_diode_create $net "margin_diode_$serial"]
    incr serial
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    dict set made $diode 1
    dict set nets $net 1
    utl::report "antenna margin: diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $made $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  {*}$route_command
  return [dict size $made]
}
