# ECO edits on the routed database, ahead of the repairs
# Each edit is timed on the routed extraction that eco.tcl has loaded. New nets have no parasitics until
# they are routed, so each edit is made only where the router's wire for it is a few micrometres long.

set ::to_ns [expr {[sta::unit_scale time] / 1e-9}]

proc eco_arrival { pin_name } {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] * $::to_ns}]
}

proc eco_is_buffer { master } {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|dlyb_[0-9])$} [$master getName]]
}

# port buffers
# Sign-off wants a buffer or pad at each port that switches. The scan chains are stitched after the flow
# has buffered its ports, so scan_in ports reach their first flop directly, and scan_out ports are driven
# by the test_mode gate at each chain's end. Each such port gets a sg13g2_buf_4 beside its pin; antenna
# diodes stay on the port's own net.
proc eco_port_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set direction [$bterm getIoType]
    set logic {}
    set driver ""
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$cell getName] ne "sg13g2_antennanp" } {
        lappend logic $iterm
      }
    }
    if { $direction eq "INPUT" } {
      if { [llength $logic] == 0 } {
        continue
      }
      set unbuffered 0
      foreach iterm $logic {
        if { ![eco_is_buffer [[$iterm getInst] getMaster]] } {
          set unbuffered 1
        }
      }
      if { !$unbuffered } {
        continue
      }
    } elseif { $direction eq "OUTPUT" } {
      if { $driver eq "" || [eco_is_buffer [[$driver getInst] getMaster]]
           || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
    } else {
      continue
    }
    set name [$bterm getName]
    set stem [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $master "port_buffer_$stem"]
    set inner [odb::dbNet_create $block "port_buffer_net_$stem"]
    if { $direction eq "INPUT" } {
      foreach iterm $logic {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $driver disconnect
      $driver connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  utl::report "eco: port buffers on [llength $added] ports: [join $added {, }]"
}

# SRAM input buffers
# The SRAMs' inputs allow 0.595 ns of slew at the slow corner. A return SRAM data input came out at 0.601 ns
# in sign-off after routing: its net runs 585 um from a sg13g2_buf_8 south of the macro row around to the
# pins on the row's north edge, and repair_design could not place a buffer on that route. Every SRAM input
# above ECO_SRAM_INPUT_SLEW on the routed extraction gets a sg13g2_buf_4 beside its pin, just outside the
# macro's keep-out on the pin's side. A sharper slew raises the SRAM's hold time, and hold is repaired after.
proc eco_sram_input_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added {}
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      set slew [expr {[get_property $pin slew_max] * $::to_ns}]
      if { $slew <= $::env(ECO_SRAM_INPUT_SLEW) } {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if { [$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2 } {
        set y [expr {[$box yMax] + 21 * $dbu}]
      } else {
        set y [expr {[$box yMin] - 26 * $dbu}]
      }
      set stem "[llength $added]"
      set buffer [odb::dbInst_create $block $master "sram_input_buffer$stem"]
      set buffered [odb::dbNet_create $block "sram_input_net$stem"]
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  utl::report "eco: SRAM input buffers on [llength $added] pins: [join $added {, }]"
}

# register clock pins by functional domain
proc eco_register_domains { } {
  set_case_analysis 0 [get_ports test_mode]
  set domains [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 1 } {
      dict lappend domains [get_name [lindex $clocks 0]] $pin
    }
  }
  unset_case_analysis [get_ports test_mode]
  return $domains
}

proc eco_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] * $::to_ns}]
  }
  return $arrivals
}

# shift balance
# In shift every register runs on scan_clk through the tree of its domain. The delay cells that the tree
# stage put on the scan side of the fab_clk and io_clk muxes were sized on placement estimates. After routing
# the fab_clk tree reached its registers 0.26 ns later than the ctl_clk tree, which set the shift skew
# (0.766 ns at slow), and its latest register stood at 2.699 ns against the 2.7 ns insertion limit.
# First, a scan-side delay cell that sets the latest arrival is taken out. Then the ctl_clk mux gets delay
# cells on its scan input, beside the mux, while the routed shift skew at slow falls and the ctl_clk
# registers stay 0.1 ns ahead of the latest arrival that the trees had before these edits, on this stage's
# extraction. In the first trials the ctl_clk tree stood 0.046 ns ahead of the fab_clk tree there and came
# out 0.019 ns behind it, and 0.017 ns over the insertion limit, on the clock report's extraction.
set ::eco_balance_margin 0.1
proc eco_spread_split { domains } {
  set ctl [eco_arrivals [dict get $domains ctl_clk]]
  set others {}
  dict for {domain pins} $domains {
    if { $domain ne "ctl_clk" } {
      lappend others {*}[eco_arrivals $pins]
    }
  }
  set all [concat $ctl $others]
  set latest [tcl::mathfunc::max {*}$all]
  return [list [expr {$latest - [tcl::mathfunc::min {*}$all]}] $latest \
    [tcl::mathfunc::max {*}$ctl] [tcl::mathfunc::max {*}$others]]
}

proc eco_shift_balance { domains } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_case_analysis 1 [get_ports test_mode]
  lassign [eco_spread_split $domains] start latest
  set start_latest $latest
  utl::report [format "eco: shift balance: scan_clk skew %.3f ns, insertion %.3f ns at slow" $start $latest]

  # scan-side delay cells that set the latest arrival
  set removed 0
  foreach cell [$block getInsts] {
    if { ![regexp {^(fab|io)_scan_delay[0-9]+$} [$cell getName]] } {
      continue
    }
    set in_net [[$cell findITerm A] getNet]
    set out_net [[$cell findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    lassign [eco_spread_split $domains] skew insertion
    utl::report [format "eco: shift balance: without %s: scan_clk skew %.3f ns, insertion %.3f ns" \
      [$cell getName] $skew $insertion]
    if { $insertion < $latest - 0.02 } {
      utl::report "eco: shift balance: [$cell getName] ([[$cell getMaster] getName]) removed"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out_net
      set latest $insertion
      incr removed
    } else {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
    }
  }

  # delay cells ahead of the ctl_clk mux
  lassign [eco_spread_split $domains] best latest ctl_latest others_latest
  set mux [$block findInst u_ctl_clock_mux.u_mux]
  lassign [$mux getLocation] mux_x mux_y
  set added 0
  while { $added < 4 } {
    set scan_pin [$mux findITerm A1]
    set net [$scan_pin getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "ctl_scan_delay_eco$added"]
    set out [odb::dbNet_create $block "ctl_scan_delay_eco_net$added"]
    $out setSigType CLOCK
    $scan_pin disconnect
    $scan_pin connect $out
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation $mux_x [expr {$mux_y - 4 * $dbu}]
    $cell setPlacementStatus PLACED
    set choice ""
    foreach name {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      $cell swapMaster [[ord::get_db] findMaster $name]
      lassign [eco_spread_split $domains] skew insertion ctl_now others_now
      utl::report [format "eco: shift balance trial %d %s: scan_clk skew %.3f ns, ctl_clk tree latest %.3f ns, others %.3f ns" \
        $added $name $skew $ctl_now $others_now]
      if { $skew < $best - 0.01 && $ctl_now <= $start_latest - $::eco_balance_margin } {
        set best $skew
        set choice $name
        set ctl_latest $ctl_now
      }
    }
    if { $choice eq "" } {
      $scan_pin disconnect
      $scan_pin connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      break
    }
    $cell swapMaster [[ord::get_db] findMaster $choice]
    utl::report "eco: shift balance: $choice ahead of u_ctl_clock_mux.u_mux/A1"
    incr added
  }
  lassign [eco_spread_split $domains] skew insertion
  utl::report [format "eco: shift balance: %d cells removed, %d added, scan_clk skew at slow %.3f to %.3f ns, insertion %.3f ns, ctl_clk tree latest %.3f ns" \
    $removed $added $start $skew $insertion $ctl_latest]
  unset_case_analysis [get_ports test_mode]
}

# clock taps
# Tree nets that can take one more load: driven by a buffer, with fewer than 8 loads (the kit's fanout limit
# is 8), on one clock. Each tap is {net clock arrival x y}, its arrival that of its driver's output.
proc eco_clock_taps { } {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $driver eq "" || $loads >= 8 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set pin_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set clocks [get_property [get_pins $pin_name] clocks]
    if { [llength $clocks] == 1 } {
      lappend taps [list $net [get_name [lindex $clocks 0]] [eco_arrival $pin_name] {*}[[$driver getInst] getLocation]]
    }
  }
  return $taps
}

# The tap of the domain within radius um of x y, other than the nets in skip, whose arrival comes closest
# to target, if it is at least 0.05 ns closer than error; else "".
proc eco_best_tap { taps domain x y radius target error skip } {
  set radius [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  set best_error $error
  foreach tap $taps {
    lassign $tap net clock arrival tap_x tap_y
    if { $clock ne $domain || $net in $skip || abs($tap_x - $x) + abs($tap_y - $y) > $radius } {
      continue
    }
    set tap_error [expr {abs($arrival - $target)}]
    if { $tap_error < $best_error - 0.05 } {
      set best_error $tap_error
      set best $tap
    }
  }
  return $best
}

# A tree net left without loads loses its buffer, from the leaf upward. Returns the nets destroyed.
proc eco_drop_unloaded { net } {
  set destroyed {}
  while { $net ne "NULL" } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
         || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    utl::report "eco: tree buffer [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    lappend destroyed $net
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $destroyed
}

# taps without the nets destroyed
proc eco_live_taps { taps destroyed } {
  set live {}
  foreach tap $taps {
    if { [lindex $tap 0] ni $destroyed } {
      lappend live $tap
    }
  }
  return $live
}

# domain means of the register clock pins
proc eco_means { domains } {
  set means [dict create]
  dict for {domain pins} $domains {
    set arrivals [eco_arrivals $pins]
    dict set means $domain [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# late leaf taps
# The tree stage clusters registers by placement, and a few leaf buffers end up far from the branch that
# feeds them. In the build of the Brent-Kung netlist two ctl_clk leaves hung from one level-7 buffer 250
# and 665 um to their south, through a clock_split buffer each, and their registers came 2.43 and 2.46 ns
# after the clock edge at slow, while the earliest registers came at 1.79 ns: a skew of 0.667 ns against
# the limit of 0.6 ns in the clock report. Each leaf buffer whose latest register lies more than
# ECO_LEAF_SKEW ns after the domain's earliest register moves to the tree net within ECO_LEAF_RADIUS um
# whose routed arrival brings its registers closest to the domain mean.
proc eco_leaf_taps { domains } {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  set means [eco_means $domains]
  set taps [eco_clock_taps]
  set moved 0
  dict for {domain pins} $domains {
    set arrivals [eco_arrivals $pins]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set limit [expr {$earliest + $::env(ECO_LEAF_SKEW)}]
    # latest register of each leaf buffer
    set leaves [dict create]
    foreach pin $pins arrival $arrivals {
      if { $arrival <= $limit } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
          set leaf [$iterm getInst]
          if { ![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $arrival } {
            dict set leaves $leaf $arrival
          }
        }
      }
    }
    dict for {leaf latest} $leaves {
      set input [$leaf findITerm A]
      set output_net [[$leaf findITerm X] getNet]
      set input_arrival [eco_arrival [$leaf getName]/A]
      # the input arrival that puts the leaf's latest register at the domain mean
      set target [expr {$input_arrival - ($latest - [dict get $means $domain])}]
      lassign [$leaf getLocation] x y
      set best [eco_best_tap $taps $domain $x $y $::env(ECO_LEAF_RADIUS) $target [expr {$input_arrival - $target}] \
        [list [$input getNet] $output_net]]
      if { $best eq "" || [lindex $best 2] >= $input_arrival } {
        utl::report [format "eco: leaf %s latest %.3f ns, %.3f ns after the %s earliest, no earlier tap within reach" \
          [$leaf getName] $latest [expr {$latest - $earliest}] $domain]
        continue
      }
      set old_net [$input getNet]
      $input disconnect
      $input connect [lindex $best 0]
      incr moved
      utl::report [format "eco: leaf %s latest %.3f ns, %.3f ns after the %s earliest, moved from %s to %s (%.3f ns expected)" \
        [$leaf getName] $latest [expr {$latest - $earliest}] $domain [$old_net getName] [[lindex $best 0] getName] \
        [expr {$latest - $input_arrival + [lindex $best 2]}]]
      set taps [eco_live_taps $taps [eco_drop_unloaded $old_net]]
      # the tap has one load more; at 8 it takes no other
      set index [lsearch -exact -index 0 $taps [lindex $best 0]]
      set loads 0
      foreach iterm [[lindex $best 0] getITerms] {
        if { ![$iterm isOutputSignal] } {
          incr loads
        }
      }
      if { $loads >= 8 } {
        set taps [lreplace $taps $index $index]
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  utl::report "eco: late leaf taps: $moved leaves moved"
}

# SRAM clock taps
# The tree stage hangs each SRAM clock gate on the register tree net whose placement-estimated arrival
# puts the SRAM clock pin at the register mean. After routing the SRAM clock pins of the ctl_clk domain
# landed 0.21 to 0.47 ns after that mean, which costs setup on the SRAM read paths and hold on their
# inputs. Each gate whose SRAM pin is more than 0.1 ns from the routed mean moves to the register tree net,
# within ECO_TAP_RADIUS um of it and with fewer than 8 loads, whose routed arrival comes closest to the
# mean less the gate's own delay.
proc eco_sram_taps { domains } {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  set means [eco_means $domains]
  set taps [eco_clock_taps]
  set moved 0
  foreach icg [$block getInsts] {
    if { ![regexp {^u_[a-z]+_ram[0-9]\.u_(read|write)_gate\.u_icg$} [$icg getName]] } {
      continue
    }
    set clock_pin [$icg findITerm CLK]
    set sram_pin ""
    foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set domain [get_name [lindex [get_property [get_pins [$icg getName]/CLK] clocks] 0]]
    set mean [dict get $means $domain]
    set offset [expr {[eco_arrival $sram_pin] - $mean}]
    if { abs($offset) <= 0.1 } {
      utl::report [format "eco: sram clock %s %+.3f ns from the %s mean, kept" $sram_pin $offset $domain]
      continue
    }
    set gate_delay [expr {[eco_arrival $sram_pin] - [eco_arrival [$icg getName]/CLK]}]
    set target [expr {$mean - $gate_delay}]
    lassign [$icg getLocation] icg_x icg_y
    set best [eco_best_tap $taps $domain $icg_x $icg_y $::env(ECO_TAP_RADIUS) $target [expr {abs($offset)}] \
      [list [$clock_pin getNet]]]
    if { $best eq "" } {
      utl::report [format "eco: sram clock %s %+.3f ns from the %s mean, no closer tap within reach" \
        $sram_pin $offset $domain]
      continue
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    incr moved
    utl::report [format "eco: sram clock %s %+.3f ns from the %s mean, moved from %s to %s (%+.3f ns expected)" \
      $sram_pin $offset $domain [$old_net getName] [[lindex $best 0] getName] \
      [expr {[lindex $best 2] - $target}]]
    set taps [eco_live_taps $taps [eco_drop_unloaded $old_net]]
  }
  unset_case_analysis [get_ports test_mode]
  utl::report "eco: sram clock taps: $moved gates moved"
}
