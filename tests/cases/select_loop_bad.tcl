# A copy of the database with a chain of four delay cells, named as hold cells, ahead of the D pin at the end
# of the worst command-select loop path, as if hold repair had lengthened the loop. select_loop_report.tcl
# must fail on it and list every one of them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DATABASE)
read_sdc constraints/keady_dmc_func.sdc
source flow/set_rc.tcl
estimate_parasitics -placement

set loop_ends {}
foreach pin [get_pins -hierarchical u_scheduler.*/D] {
  if { ![string match *_sync* [get_full_name $pin]] } {
    lappend loop_ends $pin
  }
}
set path [lindex [find_timing_paths -to $loop_ends -path_delay max -group_path_count 1] 0]
set load [sta::sta_to_db_pin [get_property $path endpoint]]
set victim [$load getInst]

# delay chain
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [$load getNet]
set nets [list $net]
$load disconnect
lassign [$victim getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $master hold_case_$index]
  $inst setLocation [expr {$x + $index * [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block hold_case_net_$index]
  [$inst findITerm X] connect $net
  lappend nets $net
}
$load connect $net

# wires
source tests/cases/case_wires.tcl
draw_case_wires $nets

puts "select_loop_bad: 4 delay cells ahead of [$victim getName]/D"
write_db $::env(CASE_DATABASE)
