set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set database build/flow/results/ihp-sg13g2/keady_dmc/base/3_place.odb
if { [info exists ::env(FLOW_DATABASE)] } {
  set database $::env(FLOW_DATABASE)
}

# the bar is 5% of each period at placement
set fraction 0.05
if { [info exists ::env(PLACE_SLACK_FRACTION)] } {
  set fraction $::env(PLACE_SLACK_FRACTION)
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
read_db $database
read_sdc constraints/keady_dmc_func.sdc
source flow/set_rc.tcl
estimate_parasitics -placement

set faults 0

# worst setup slack of each functional clock
foreach clock {ctl_clk fab_clk io_clk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {-$fraction * $period}]
  set paths [find_timing_paths -path_group [list $clock] -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL: no timed path in $clock"
    incr faults
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "%s worst %.3f ns, bar %.3f ns" $clock $slack $bar]
  if { $slack < $bar } {
    puts "FAIL: $clock misses its placement bar"
    incr faults
  }
}

# command-select loop
# The loop's registers are the scheduler's ctl_clk flops other than its pointer synchronizers, which are
# crossings and bounded apart. The loop must fit one cycle in the routed design, where sign-off's setup
# check judges it. Placed estimates of the same RTL moved by 0.1 ns between runs, so at placement the loop
# is held to the ctl_clk bar and reported on its own.
set loop_ends {}
foreach pin [get_pins -hierarchical u_scheduler.*/D] {
  if { ![string match *_sync* [get_full_name $pin]] } {
    lappend loop_ends $pin
  }
}
if { [llength $loop_ends] == 0 } {
  puts "FAIL: no register of the command-select loop found"
  incr faults
} else {
  set paths [find_timing_paths -to $loop_ends -path_delay max -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  set bar [expr {-$fraction * [get_property [get_clocks ctl_clk] period]}]
  puts [format "select loop worst %.3f ns at %s, bar %.3f ns" $slack $end $bar]
  if { $slack < $bar } {
    puts "FAIL: the command-select loop misses its placement bar"
    incr faults
  }
}

if { $faults > 0 } {
  puts "check_place_timing: $faults faults"
  exit 1
}
puts "check_place_timing: pass"
