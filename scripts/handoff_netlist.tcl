read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Fill cells have supply pins alone and no function, so neither netlist lists them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -not -inline [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG]*}]
  if { [llength $signals] == 0 } {
    lappend physical [$master getName]
  }
}

set stem $::env(HANDOFF_DIR)/keady_dmc
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd -remove_cells $physical $stem.pg.v
puts "netlist keady_dmc.v, keady_dmc.pg.v: [join $physical {, }] left out"
