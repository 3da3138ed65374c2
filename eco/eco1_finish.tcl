# wiring of the ECO's nets, from the scratch session's DEF
source $::env(FLOW_ROOT)/eco/eco1_wires.tcl
set names [open $::env(ECO1_WORK)/routed.txt]
set changed [split [string trim [read $names]] "\n"]
close $names

set routed [net_entries $::env(ECO1_ROUTED_DEF)]
read_db $::env(ECO1_PATCHED_ODB)
set block [ord::get_db_block]
foreach name $changed {
  if { ![dict exists $routed $name] } {
    error "eco1 finish: net $name is missing from the routed DEF"
  }
  set entry [dict get $routed $name]
  if { ![string match "*+ ROUTED*" $entry] } {
    error "eco1 finish: net $name has no wiring in the routed DEF"
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  encode_wire $net $entry
}
set entries [net_entries $::env(ECO1_WORK)/pruned.def]
set pruned [dict keys $entries]
foreach name $pruned {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  encode_wire $net [dict get $entries $name]
}
utl::report "eco1 finish: [llength $changed] nets wired anew, [llength $pruned] cut back to their remaining loads"
write_db $::env(ECO1_FINAL_ODB)
