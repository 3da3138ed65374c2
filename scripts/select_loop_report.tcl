set database build/flow/results/ihp-sg13g2/keady_dmc/base/6_final.odb
if { [info exists ::env(FLOW_DATABASE)] } {
  set database $::env(FLOW_DATABASE)
}
set mode $::env(LOOP_MODE)
if { $mode ni {func shift} } {
  puts "FAIL: unknown mode $mode"
  exit 1
}

# slow corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

# parasitics and constraints, as sign-off reads them
source scripts/signoff_parasitics.tcl
if { ![is_routed] } {
  puts "FAIL: $database is not routed, and the loop is judged on the routed design"
  exit 1
}
signoff_parasitics slow $database
set ::clock_tree_built 1
read_sdc constraints/keady_dmc_$mode.sdc
set_propagated_clock [all_clocks]

# loop registers
# The scheduler's pointer synchronizers are crossings with their own bound, so they are not part of the loop.
set loop_ends {}
foreach pin [get_pins -hierarchical u_scheduler.*/D] {
  if { ![string match *_sync* [get_full_name $pin]] } {
    lappend loop_ends $pin
  }
}
if { [llength $loop_ends] == 0 } {
  puts "FAIL: no register of the command-select loop found in $database"
  exit 1
}

# worst path to each register
set found [find_timing_paths -to $loop_ends -path_delay max -sort_by_slack \
  -group_path_count [llength $loop_ends] -endpoint_path_count 1]
set paths {}
set ends [dict create]
foreach path $found {
  set end [get_full_name [get_property $path endpoint]]
  if { ![dict exists $ends $end] } {
    dict set ends $end 1
    lappend paths $path
  }
}
if { [llength $paths] == 0 } {
  puts "FAIL: no timed path into the command-select loop in $mode"
  exit 1
}

set faults 0
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set failing 0
foreach path $paths {
  if { [get_property $path slack] < 0.0 } {
    incr failing
  }
}
puts [format "%-6s select loop worst %.3f ns on %s, from %s to %s" $mode $slack \
  [get_name [get_property $worst endpoint_clock]] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]]]
puts [format "%-6s %d of %d loop registers timed, %d below zero" $mode [llength $paths] [llength $loop_ends] $failing]
if { [llength $paths] < [llength $loop_ends] } {
  puts "FAIL: $mode [expr {[llength $loop_ends] - [llength $paths]}] loop registers have no timed path"
  incr faults
}
if { $slack < 0.0 } {
  puts [format "FAIL: %s select loop setup slack %.3f ns is negative" $mode $slack]
  incr faults
}

# hold cells on those paths
# Hold repair names every cell that it inserts hold<N>. Each cell is listed once, with the worst of these
# paths through it, because they come sorted by slack.
set listed [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    # A port's point gives every cell on the port's net, such as an input buffer and an antenna diode.
    foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { ![string match hold* $name] || ![regexp {^sg13g2_(buf|dlygate)} $master] || [dict exists $listed $name] } {
        continue
      }
      dict set listed $name 1
      puts [format "%-6s hold cell %-20s %-22s %.3f ns to %s" $mode $name $master [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts [format "%-6s %d hold cells on the worst loop paths" $mode [dict size $listed]]

if { $faults > 0 } {
  puts "select_loop_report: $faults faults in $database ($mode)"
  exit 1
}
puts "select_loop_report: pass ($mode)"
