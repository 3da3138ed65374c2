# last repair on global-route parasitics
# The flow's repair at global route ends with a legalization that can move cells far from where they were
# repaired, as it did after the tree, so setup and hold are repaired once more on the new routes.
estimate_parasitics -global_routing

# SRAM input buffers
# The SRAMs' inputs allow 0.595 ns of slew at the slow corner, and the routed slew of a return SRAM data
# input came out 30% above its global-route estimate (0.601 against 0.463 ns). Every SRAM input above
# 0.35 ns here gets a sg13g2_buf_4 just outside the macro's keep-out on its pin side. A sharper
# slew raises the SRAM's hold time (0.96 ns on A_DIN at slow), so they go in ahead of the hold repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set sram_buffers 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if { [get_property $pin direction] ne "input" || [get_property $pin is_clock]
         || [get_nets -quiet -of_objects $pin] eq "" || [get_property $pin slew_max] <= 0.35 } {
      continue
    }
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    if { [$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2 } {
      set y [expr {double([$box yMax]) / $dbu + 21.0}]
    } else {
      set y [expr {double([$box yMin]) / $dbu - 26.0}]
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer$sram_buffers"]
    set buffered [odb::dbNet_create $block "sram_input_net$sram_buffers"]
    $load disconnect
    $load connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
}
global_connect
utl::report "SRAM input buffers: $sram_buffers"

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# io nets released
# The io drivers and their long nets are kept out of repair until here. Antenna repair must be free to put
# diodes on them, and no timing repair follows.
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

# antennas with margin
# Three rounds of repair after detailed routing left four nets over the Metal3 ratio, since the detailed
# routes run longer than the global ones. The global route is repaired again with a margin of 30%.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
