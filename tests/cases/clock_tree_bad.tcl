# A copy of the database with three delay cells ahead of one register's clock pin, which puts that
# register about 1.5 ns behind the rest of its domain at the slow corner. clock_tree_report.tcl must fail
# on it for skew and insertion.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set victim [$block findInst u_dfi_command.dfi_cke_q\$_DFF_PN0_]
if { $victim eq "NULL" } {
  foreach inst [$block getInsts] {
    if { [string match u_dfi_command.* [$inst getName]] && [$inst findITerm SCD] ne "NULL" } {
      set victim $inst
      break
    }
  }
}
lassign [$victim getLocation] x y
set nets [list [[$victim findITerm CLK] getNet]]
for {set index 0} {$index < 3} {incr index} {
  set net [[$victim findITerm CLK] getNet]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins [get_pins [$victim getName]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_case_$index \
    -net_name clock_case_net_$index
  lappend nets [[$victim findITerm CLK] getNet]
}

# wires
# On a routed database the new nets are drawn, so that the report reaches its skew check.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  source tests/cases/case_wires.tcl
  draw_case_wires $nets
}
puts "clock_tree_bad: [$victim getName] delayed by three cells"
write_db $::env(CASE_DATABASE)
