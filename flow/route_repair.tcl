# last repair on global-route parasitics
# The flow's repair at global route ends with a legalization that can move cells far from where they were
# repaired, as it did after the tree, so setup and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing_helper
source $::env(FLOW_ROOT)/flow/rebuffer_chains.tcl
remove_rebuffer_chains -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# io nets released
# The io drivers and their long nets are kept out of repair until here. Antenna repair must be free to put
# diodes on them, and no timing repair follows.
set block [ord::get_db_block]
set released 0
foreach bterm [$block getBTerms] {
  if { ![string match io_to_l2_* [$bterm getName]] && ![string match l2_to_io_* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin getNet] ne "NULL" && [[$pin getNet] isDoNotTouch] } {
        [$pin getNet] setDoNotTouch 0
        incr released
      }
    }
    [$iterm getInst] setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if { [string match io_repeater_* [$inst getName]] } {
    $inst setDoNotTouch 0
    set net [[$inst findITerm X] getNet]
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      incr released
    }
  }
}
set held 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    incr held
  }
}
utl::report "io nets released: $released, dont_touch nets left: $held"

# antenna diodes at the SRAMs (flow/macro_diodes.tcl), ahead of the flow's antenna repair
source $::env(FLOW_ROOT)/flow/macro_diodes.tcl
global_route -start_incremental
protect_macro_pins_placed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt

# antennas with margin
# Three rounds of repair after detailed routing left four nets over the Metal3 ratio, since the detailed
# routes run longer than the global ones. The global route is repaired again with a margin of 30%.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
