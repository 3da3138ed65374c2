source [file join $::env(FLOW_ROOT) flow scan_stitch.tcl]
source [file join $::env(FLOW_ROOT) flow stage_checks.tcl]

# The io corridor and read channel fences only steer global placement. New buffers from repair and
# the clock tree must be free to stay beside the registers that they serve.
set block [ord::get_db_block]
foreach name {io_corridor read_channel} {
  set region [$block findRegion $name]
  if { $region eq "NULL" } {
    utl::error FLW 922 "placement region $name is missing"
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# io port buffers
# The placer pushed the buffers of the io ports out of the fenced corridor and across the SRAM rows. Each is
# put back beside its pin and legalized there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if { ![string match io_to_l2_* [$bterm getName]] && ![string match l2_to_io_* [$bterm getName]] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if { [$pin_box xMin] <= [$core xMin] } {
    set x [expr {[$core xMin] + $dbu}]
  } else {
    set x [expr {[$core xMax] - [[$buffer getMaster] getWidth] - $dbu}]
  }
  $buffer setLocation $x $y
}

source [file join $::env(FLOW_ROOT) flow io_buffers.tcl]

set faults [check_macros]

# Global placement leaves cells off the rails until legalization, so the grid is checked for its own shapes
# and every supply pin for its net.
incr faults [check_supplies -floorplanning]
incr faults [check_endpoints]
if { $faults > 0 } {
  utl::error FLW 921 "global placement has $faults faults"
}
