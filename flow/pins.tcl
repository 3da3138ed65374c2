# pins by interface
# floorplan.tcl sources this file, and its variables give the core and the macro rows.
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc bus_bits { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread names evenly along an edge from start to end, on the track pitch of the pin layer. An empty
# name keeps its slot free.
proc place_edge { names side start end } {
  upvar 1 die_left die_left die_bottom die_bottom die_right die_right die_top die_top
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr {($end - $start) / $count}]
  if { $side in {north south} } {
    set layer Metal2
    set pitch 0.48
    set size {0.2 0.8}
  } else {
    set layer Metal3
    set pitch 0.42
    set size {0.8 0.2}
  }
  set index 0
  foreach name $names {
    set along [expr {round(($start + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along $die_top] }
      south { set location [list $along $die_bottom] }
      west { set location [list $die_left $along] }
      east { set location [list $die_right $along] }
    }
    if { $name ne "" } {
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    incr index
  }
}

# dfi byte lanes
# Each 40-bit beat holds lanes 0 to 3 and the check-bit lane 4, two beats to a phase.
set lanes {{} {} {} {} {}}
foreach bus {dfi_wrdata dfi_rddata} {
  for {set bit 0} {$bit < 320} {incr bit} {
    set within [expr {$bit % 40}]
    set lane [expr {$within < 32 ? $within / 8 : 4}]
    lset lanes $lane [concat [lindex $lanes $lane] "$bus\[$bit\]"]
  }
}
for {set bit 0} {$bit < 40} {incr bit} {
  set lane [expr {$bit % 5}]
  lset lanes $lane [concat [lindex $lanes $lane] "dfi_wrdata_mask\[$bit\]"]
}
set command [concat ctl_clk scan_clk ctl_rst_n [bus_bits dfi_address*] [bus_bits dfi_bank*] \
  [bus_bits dfi_ras_n*] [bus_bits dfi_cas_n*] [bus_bits dfi_we_n*] [bus_bits dfi_cs_n*] \
  [bus_bits dfi_cke*] [bus_bits dfi_odt*] [bus_bits dfi_reset_n*] [bus_bits dfi_wrdata_en*] \
  [bus_bits dfi_rddata_en*] [bus_bits dfi_rddata_valid*] [bus_bits dfi_init_*] [bus_bits dfi_ctrlupd_*] \
  [bus_bits dfi_phyupd_*]]
set south [concat [lindex $lanes 0] [lindex $lanes 1] $command [lindex $lanes 2] [lindex $lanes 3] [lindex $lanes 4]]
place_edge $south south $core_left $core_right

# fabric, ahb, scan and test
# scan_clk enters south beside ctl_clk, so that its trunk to the test muxes is no longer than the ctl_clk trunk.
set north [concat [bus_bits ahb_*] [bus_bits fab_req_*] [bus_bits fab_wdata_*] \
  fab_clk fab_rst_n test_mode scan_en [bus_bits scan_in*] [bus_bits scan_out*] \
  [bus_bits fab_rdata_*] fab_irq]
place_edge $north north $core_left $core_right

# io buses beside the rows
set io_bottom $wdata_y
set io_top [expr {$return_y + $macro_height}]
set west {}
set east {}
for {set bit 0} {$bit < 148} {incr bit} {
  lappend west "io_to_l2_in\[$bit\]" "l2_to_io_out\[$bit\]"
  lappend east "io_to_l2_out\[$bit\]" "l2_to_io_in\[$bit\]"
  if { $bit == 73 } {
    lappend west io_clk io_rst_n
    lappend east {} {}
  }
}
place_edge $west west $io_bottom $io_top
place_edge $east east $io_bottom $io_top

set unplaced {}
foreach bterm [$block getBTerms] {
  set status NONE
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
  }
  if { $status eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 904 "[llength $unplaced] pins without a place, such as [lrange $unplaced 0 9]"
}
