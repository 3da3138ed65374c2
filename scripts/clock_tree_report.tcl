set database build/flow/results/ihp-sg13g2/keady_dmc/base/6_final.odb
if { [info exists ::env(FLOW_DATABASE)] } {
  set database $::env(FLOW_DATABASE)
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# The specification's limits for each domain, SRAM clock pins included.
set insertion_limit 2.7
set skew_limit 0.6

# views of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
  slow { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  typ { set cells typ_1p20V_25C; set macro typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default {
    puts "FAIL: unknown corner $corner"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$macro.lib
read_db $database
set rc_corner $corner
source flow/set_rc.tcl

# parasitics and constraints
# A routed database gets sign-off's extraction of this corner, and a placed one the estimate, so that the
# tree can be judged at each stage. A routed tree is built, and its SDC is read after the extraction, as
# sign-off reads it, so that port budgets count from the mean clock arrival.
set block [ord::get_db_block]
source scripts/signoff_parasitics.tcl
if { [is_routed] } {
  signoff_parasitics $corner $database
  set ::clock_tree_built 1
  read_sdc constraints/keady_dmc_$mode.sdc
} else {
  read_sdc constraints/keady_dmc_$mode.sdc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Arrivals are read in the timer's own time unit and reported in ns.
set to_ns [expr {[sta::unit_scale time] / 1e-9}]

# The tree of a sink is the test mux found upstream through the clock nets.
proc tree_of { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [regexp {^u_(ctl|fab|io)_clock_mux} [$driver getName] -> domain] } {
      return $domain
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL"
           && [[$input getMTerm] getName] in {A CLK} } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# sinks: register clock pins and the SRAM clock pins
set groups [dict create]
set faults 0
set sinks 0
foreach pin [get_pins -hierarchical */*] {
  set name [get_full_name $pin]
  set is_sram [regexp {u_macro/[AB]_CLK$} $name]
  if { !$is_sram && ![get_property $pin is_register_clock] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set arrival [expr {[get_property $pin arrival_max_rise] * $to_ns}]
  set tree ""
  if { $mode eq "shift" } {
    set tree [tree_of [sta::sta_to_db_pin $pin]]
  }
  foreach clock $clocks {
    set clock_name [get_name $clock]
    dict lappend groups $clock_name [list $arrival $is_sram $name]
    if { $mode eq "shift" } {
      dict lappend groups "$clock_name/$tree" [list $arrival $is_sram $name]
    }
  }
  incr sinks
}
if { $sinks == 0 } {
  puts "FAIL: no clocked sink found in $database"
  exit 1
}

dict for {group members} $groups {
  set registers {}
  set srams {}
  foreach member $members {
    lassign $member arrival is_sram name
    if { $is_sram } {
      lappend srams $arrival
    } else {
      lappend registers $arrival
    }
  }
  set all [lsort -real [concat $registers $srams]]
  set earliest [lindex $all 0]
  set latest [lindex $all end]
  set skew [expr {$latest - $earliest}]
  set mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]
  set line [format "%-6s %-5s %-14s sinks %5d  sram %2d  insertion %.3f  mean %.3f  skew %.3f ns" \
    $mode $corner $group [llength $all] [llength $srams] $latest $mean $skew]
  if { [llength $srams] > 0 } {
    set sram_sorted [lsort -real $srams]
    append line [format "  sram %.3f to %.3f ns from the register mean" \
      [expr {[lindex $sram_sorted 0] - $mean}] [expr {[lindex $sram_sorted end] - $mean}]]
  }
  puts $line
  if { [string match */ $group] } {
    puts "FAIL: $group has sinks that no test mux feeds"
    incr faults
  }
  if { $latest > $insertion_limit } {
    puts [format "FAIL: %s %s %s insertion %.3f ns over %.1f ns" $mode $corner $group $latest $insertion_limit]
    incr faults
  }
  if { $skew > $skew_limit } {
    puts [format "FAIL: %s %s %s skew %.3f ns over %.1f ns" $mode $corner $group $skew $skew_limit]
    incr faults
  }
}

# tree pin slew
# Every pin of the clock network is planned at about 130 ps at the typical corner, which keeps the register
# clock pins under the specification's 150 ps. It is reported here; the register pins are judged by sign-off.
set slews {}
foreach pin [get_pins -hierarchical */*] {
  if { [llength [get_property $pin clocks]] == 0 || [get_property $pin direction] ne "input" } {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $to_ns}]
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if { [lindex $entry 0] > 0.13 } {
    incr over
  }
}
puts [format "%-6s %-5s tree pins %d  slew worst %.3f ns at %s  %d over 0.130 ns" $mode $corner \
  [llength $slews] [lindex $slews 0 0] [lindex $slews 0 1] $over]

if { $faults > 0 } {
  puts "clock_tree_report: $faults faults in $database ($mode, $corner)"
  exit 1
}
puts "clock_tree_report: pass ($mode, $corner)"
