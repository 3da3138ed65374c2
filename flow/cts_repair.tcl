# port budgets after the tree
# The flow SDC is read again with the tree built, so that every port delay counts from the mean clock
# arrival at its registers, as sign-off counts it.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree balance below the test muxes
# In shift every register runs on scan_clk through the tree of its domain, so the three trees must reach
# their registers at one delay below the muxes. The shallower trees get delay cells after their mux.
set block [ord::get_db_block]
set ::to_ns [expr {[sta::unit_scale time] / 1e-9}]
set_case_analysis 0 [get_ports test_mode]

proc arrival_ns { pin_name } {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] * $::to_ns}]
}

proc register_means { } {
  set sums [dict create]
  set counts [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      dict incr counts $name
      if { ![dict exists $sums $name] } {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + [get_property $pin arrival_max_rise] * $::to_ns}]
    }
  }
  set means [dict create]
  dict for {name count} $counts {
    dict set means $name [expr {[dict get $sums $name] / $count}]
  }
  return $means
}

# clock trunks
# The tree builder puts the scan_clk buffers at the die center, so the port's own driver pulls the whole
# trunk from its pin, and two levels of buffers follow. That cost 0.36 ns of shift insertion. The
# first buffer is moved beside the pin and the second level is removed. The other clocks also get a buffer
# beside their pins, so that no clock port drives the long trunk itself.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  set root [$iterm getInst]
}
set root_net [[$root findITerm X] getNet]
foreach iterm [$root_net getITerms] {
  set stage [$iterm getInst]
  if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$stage getMaster] getName]] } {
    continue
  }
  set stage_net [[$stage findITerm X] getNet]
  foreach load [$stage_net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $root_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}
estimate_parasitics -placement
foreach port {scan_clk ctl_clk fab_clk io_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  if { $port eq "scan_clk" } {
    $root setLocation $x $y
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 || ![regexp {_clock_mux\.u_mux$|^wire[0-9]+$} [[[lindex $loads 0] getInst] getName]] } {
    utl::error FLW 944 "$port drives more than its test mux or trunk repeater"
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_trunk -net_name ${port}_trunk_net
}
estimate_parasitics -placement
utl::report [format "clock trunks: scan_clk %.3f ns at its muxes" [arrival_ns u_ctl_clock_mux.u_mux/A1]]

# tree drivers
# After routing, the delay cell that followed the io mux took 1.4 ns to drive the 240 um net to the first
# tree buffer. A strong buffer beside each mux now drives that net, and delay cells go ahead of it.
foreach domain {ctl fab io} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  lassign [$mux getLocation] mux_x mux_y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$mux findITerm X] getNet] getName] \
    -location [list [ord::dbu_to_microns $mux_x] [expr {[ord::dbu_to_microns $mux_y] + 4.0}]] \
    -buffer_name ${domain}_tree_driver -net_name ${domain}_tree_driver_net
}
estimate_parasitics -placement

# slow tree nets
# The tree builder hangs leaf buffers up to 1 mm apart on one net where registers line a macro row, and their
# inputs saw about 0.3 ns of slew at the typical corner. Such a net's far loads are grouped by location, and
# each group more than 150 um from the driver gets a strong buffer of its own. A trunk with one load gets a
# buffer halfway.
proc location_groups { members radius_um } {
  set groups {}
  set radius [expr {$radius_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach member $members {
    lassign [[[lindex $member 1] getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y group
      if { [llength $group] < 8 && abs($x - $group_x) + abs($y - $group_y) < $radius } {
        lset groups $index [list $group_x $group_y [concat $group [list $member]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $member]]
    }
  }
  set result {}
  foreach group $groups {
    lappend result [lindex $group 2]
  }
  return $result
}

set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[[$iterm getInst] getMaster] isBlock] == 0 } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16" } {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise] * $::to_ns)}]
  }
  if { $worst < 0.2 } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if { [llength $loads] == 1 } {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
      -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
    continue
  }
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 150 * [$block getDbUnitsPerMicron] } {
      lappend far [list 0 $iterm]
    }
  }
  foreach group [location_groups $far 150] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set iterm [lindex $member 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
estimate_parasitics -placement
utl::report "slow tree nets: $split buffers"

# tree balance on the scan side
# In shift every register runs on scan_clk through the tree of its domain, so the three trees must reach
# their registers at one delay below scan_clk. The shallower trees get delay cells between scan_clk and
# their mux, so that fab_clk and io_clk do not carry the depth of the ctl_clk tree in func.
set means [register_means]
set below [dict create]
foreach domain {ctl fab io} {
  dict set below $domain [expr {[dict get $means ${domain}_clk] - [arrival_ns u_${domain}_clock_mux.u_mux/X]}]
}
set_case_analysis 1 [get_ports test_mode]
set shift_means [dict create]
foreach domain {ctl fab io} {
  dict set shift_means $domain [expr {[arrival_ns u_${domain}_clock_mux.u_mux/X] + [dict get $below $domain]}]
}
set latest [tcl::mathfunc::max {*}[dict values $shift_means]]
foreach domain {ctl fab io} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  lassign [$mux getLocation] mux_x mux_y
  set location [list [ord::dbu_to_microns $mux_x] [expr {[ord::dbu_to_microns $mux_y] - 4.0}]]
  set missing [expr {$latest - [dict get $shift_means $domain]}]
  set added 0
  while { $missing > 0.05 && $added < 12 } {
    set cell [expr {$missing > 0.5 ? "sg13g2_dlygate4sd3_1" : $missing > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set scan_pin u_${domain}_clock_mux.u_mux/A1
    set before [arrival_ns $scan_pin]
    insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects [get_pins $scan_pin]]] \
      -load_pins [get_pins $scan_pin] -location $location \
      -buffer_name ${domain}_scan_delay$added -net_name ${domain}_scan_delay_net$added
    estimate_parasitics -placement
    set missing [expr {$missing - ([arrival_ns $scan_pin] - $before)}]
    incr added
  }
  utl::report [format "scan balance: %s %.3f ns below its mux, %d delay cells, %.3f ns left" $domain \
    [dict get $below $domain] $added $missing]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# sram clock taps
# The tree builder puts the SRAM clock gates on a shallow tree of their own, so that the SRAM clock pins lead
# the registers by far more than the skew limit. Each gate is placed beside its SRAM clock pin, where its
# drive of one cell holds the clock slew, and is moved onto the register tree net whose arrival puts the
# SRAM clock pin at the mean register arrival of its domain.
set lead 0.0
set dbu [$block getDbUnitsPerMicron]
foreach icg [$block getInsts] {
  if { ![regexp {^u_[a-z]+_ram[0-9]\.u_(read|write)_gate\.u_icg$} [$icg getName]] } {
    continue
  }
  foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set pin_box [$iterm getBBox]
      set macro_box [[$iterm getInst] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
        set gate_y [expr {[$macro_box yMin] - 26 * $dbu}]
      } else {
        set gate_y [expr {[$macro_box yMax] + 21 * $dbu}]
      }
      $icg setLocation $pin_x $gate_y
    }
  }
}
estimate_parasitics -placement
set means [register_means]

set taps {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set driver [$iterm getInst]
      set pin_name [$driver getName]/[[$iterm getMTerm] getName]
      set clocks [get_property [get_pins $pin_name] clocks]
      if { [llength $clocks] == 1 } {
        lappend taps [list $net [get_name [lindex $clocks 0]] [arrival_ns $pin_name] {*}[$driver getLocation]]
      }
    }
  }
}

set moved_from {}
set gates {}
foreach icg [$block getInsts] {
  if { [regexp {^u_[a-z]+_ram[0-9]\.u_(read|write)_gate\.u_icg$} [$icg getName]] } {
    lappend gates $icg
  }
}

# The first pass measures the gate delay on the old wiring, the second corrects for the new stub. A net
# that already drives 8 pins takes no gate, because of the kit's fanout limit.
foreach pass {1 2} {
  foreach icg $gates {
    set clock_pin [$icg findITerm CLK]
    set clocks [get_property [get_pins [$icg getName]/CLK] clocks]
    if { [llength $clocks] != 1 } {
      utl::error FLW 940 "[$icg getName] is not clocked by exactly one functional clock"
    }
    set domain [get_name [lindex $clocks 0]]
    set sram_pin ""
    foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set gate_delay [expr {[arrival_ns $sram_pin] - [arrival_ns [$icg getName]/CLK]}]
    set mean [dict get $means $domain]
    set target [expr {$mean - $lead - $gate_delay}]
    lassign [$icg getLocation] icg_x icg_y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net clock arrival x y
      if { $clock ne $domain || ($pass == 1 && $net eq [$clock_pin getNet]) } {
        continue
      }
      set loads 0
      foreach other [$net getITerms] {
        if { [$other isInputSignal] && $other ne $clock_pin } {
          incr loads
        }
      }
      if { $loads >= 8 } {
        continue
      }
      set distance [expr {(abs($x - $icg_x) + abs($y - $icg_y)) / double([$block getDbUnitsPerMicron])}]
      set late [expr {$arrival - $target}]
      set cost [expr {($late > 0 ? 3.0 * $late : -$late) + $distance / 1000.0}]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $tap
      }
    }
    if { $best eq "" } {
      utl::error FLW 941 "no register tree net of $domain found for [$icg getName]"
    }
    if { $pass == 1 } {
      lappend moved_from [$clock_pin getNet]
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    utl::report [format "sram clock tap %d: %s on %s at %.3f ns, target %.3f, register mean %.3f" $pass \
      [$icg getName] [[lindex $best 0] getName] [lindex $best 2] $target $mean]
  }
  estimate_parasitics -placement
}

# A gate whose SRAM clock pin still arrives early gets delay cells beside it, ahead of its clock input. A
# late tap costs three times an early one above, since only an early one can be mended so.
foreach icg $gates {
  set domain [get_name [lindex [get_property [get_pins [$icg getName]/CLK] clocks] 0]]
  foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$icg getLocation] icg_x icg_y
  set location [list [ord::dbu_to_microns $icg_x] [ord::dbu_to_microns [expr {$icg_y + 4 * $dbu}]]]
  set added 0
  set missing [expr {[dict get $means $domain] - [arrival_ns $sram_pin]}]
  while { $missing > 0.06 && $added < 6 } {
    set cell [expr {$missing > 0.5 ? "sg13g2_dlygate4sd3_1" : $missing > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -net [[[$icg findITerm CLK] getNet] getName] \
      -load_pins [get_pins [$icg getName]/CLK] -location $location \
      -buffer_name sram_clock_delay_${added}_[string map {. _} [$icg getName]] \
      -net_name sram_clock_delay_net_${added}_[string map {. _} [$icg getName]]
    estimate_parasitics -placement
    set missing [expr {[dict get $means $domain] - [arrival_ns $sram_pin]}]
    incr added
  }
  utl::report [format "sram clock pin %s: %.3f ns from the register mean, %d delay cells" $sram_pin \
    [expr {-$missing}] $added]
}

# The SRAM gates' own tree is left without loads, and its buffers are removed from the leaves upward.
set nets $moved_from
while { [llength $nets] > 0 } {
  set upstream {}
  foreach net [lsort -unique $nets] {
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
      continue
    }
    lappend upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set nets $upstream
}

# early sinks
# The tree builder leaves the registers of one domain spread over about 0.7 ns at the slow corner, mostly
# sinks hung on upper levels of the tree. Every register more than 0.45 ns ahead of its clock's reference
# gets a delay cell ahead of it. The early sinks of a net lie far apart, and one cell at their centroid drove
# over 300 fF after routing, so they are grouped by location first and each group of 8 within 60 um gets its
# own cell. A sink that needs more gets a chain of them over several passes. The SRAM clock pins are left
# to their taps, and shift needs no balance of its own, since the trees are matched on the scan side.
proc balance_early_sinks { spread } {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set latest [dict create]
    set sums [dict create]
    set counts [dict create]
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
      if { ![get_property $pin is_register_clock] } {
        continue
      }
      set clocks [get_property $pin clocks]
      if { [llength $clocks] != 1 } {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      set arrival [expr {[get_property $pin arrival_max_rise] * $::to_ns}]
      if { ![dict exists $latest $clock] || $arrival > [dict get $latest $clock] } {
        dict set latest $clock $arrival
      }
      if { ![dict exists $sums $clock] } {
        dict set sums $clock 0.0
      }
      dict incr counts $clock
      dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
      lappend sinks [list $clock $arrival [sta::sta_to_db_pin $pin]]
    }
    # The reference of each clock is set in the first pass, its latest register but at most 0.4 ns after
    # its mean. In the build of the repaired RTL three fab_clk leaves hung 1.5 mm from their level-6 buffer
    # came 0.68 ns after the mean, and balancing to them took 695 delay cells; such leaves are left to the
    # ECO stage's late-leaf taps. In release-1.1 the latest register was 0.30 (fab_clk) and 0.38 ns (ctl_clk)
    # after the mean.
    if { $pass == 1 } {
      set reference [dict create]
      dict for {clock value} $latest {
        dict set reference $clock [expr {min($value, [dict get $sums $clock] / [dict get $counts $clock] + 0.4)}]
      }
    }
    set early [dict create]
    foreach sink $sinks {
      lassign $sink clock arrival iterm
      set deficit [expr {[dict get $reference $clock] - $spread - $arrival}]
      if { $deficit > 0.03 } {
        dict lappend early [[$iterm getNet] getName] [list $deficit $iterm]
      }
    }
    if { [dict size $early] == 0 } {
      break
    }
    set added 0
    dict for {net_name members} $early {
      foreach group [location_groups $members 60] {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $group {
          set iterm [lindex $member 1]
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $pins -location $location \
          -buffer_name clock_balance_${pass}_$added -net_name clock_balance_net_${pass}_$added
        incr added
      }
    }
    estimate_parasitics -placement
    utl::report [format "clock balance pass %d: %d delay cells, latest %s, reference %s" $pass $added $latest $reference]
  }
}

estimate_parasitics -placement
balance_early_sinks 0.45
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# electrical repair
# A net longer than 800 um gets a repeater, so that no flop or small buffer drives a net along a macro unbuffered.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 800 -verbose

# The repeaters and tree cells are legalized before timing repair, which would otherwise meet its margin
# on overlapping cells and lose it in the legalization after (from +0.009 to -1.30 ns at the slow corner).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# setup and hold repair, every corner
# Legalizing the repair's new cells moved some cells by over 100 um and took the slow corner from -0.11 to
# -0.81 ns, so repair and legalization run twice more.
source $::env(FLOW_ROOT)/flow/rebuffer_chains.tcl
for {set round 1} {$round <= 3} {incr round} {
  repair_timing_helper
  remove_rebuffer_chains -placement
  detailed_placement
  estimate_parasitics -placement
  utl::report [format "repair round %d: worst setup %.3f ns, hold %.3f ns" $round \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_clock_skew
