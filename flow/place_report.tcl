# placement timing at the slow corner, in one sign-off mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc constraints/keady_dmc_$::env(FLOW_MODE).sdc
source flow/set_rc.tcl
estimate_parasitics -placement

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
# A new search frees the paths of the last one, so each figure is taken before the next search.
foreach group $groups {
  set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
  set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
  set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  puts [format "setup %-12s worst %8s ns  total %9.3f ns  failing endpoints %d" $group $slack $total [llength $failing]]
}

foreach group $groups {
  report_checks -path_delay max -path_group [list $group] -group_path_count 2 -digits 3
}

# congestion estimate
# A global route of the placed database, which is not saved, gives the overflow of each layer. Five
# rounds of rip-up keep it to minutes, so the figure overstates what the flow's router leaves.
if { $::env(FLOW_MODE) eq "func" } {
  set config [open [file join $::env(FLOW_ROOT) flow config.mk]]
  foreach line [split [read $config] \n] {
    if { [regexp {^export\s+((?:MIN|MAX)_ROUTING_LAYER)\s*=\s*(\S+)} $line -> name value] } {
      set ::env($name) $value
    }
  }
  close $config
  source [file join $::env(FLOW_ROOT) flow fastroute.tcl]
  global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt
}
