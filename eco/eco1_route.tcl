# Scratch session of the held-net route. Every net that the ECO leaves as it was becomes a special net
# whose shapes are special wires, so that the router sees it as metal and can neither rip it up nor move it.
# Only the ECO's own nets are then routed, and their wiring is taken back into the ECO's layout. The
# router reads the layout from DEF here, since from the database it stops on the converted nets.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO1_PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set names [open $::env(ECO1_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set changed $name 1
}
close $names

# held nets
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    $net setSpecial
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y ROUTED
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ROUTED
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "eco1 route: $held nets held as $shapes special shapes"

# the ECO's nets
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco1 route: net $name is not in the layout"
  }
  if { [$net getWire] ne "NULL" } {
    error "eco1 route: net $name still has its wire"
  }
  incr unrouted
}
utl::report "eco1 route: $unrouted nets to route"

source $::env(FLOW_ROOT)/flow/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO1_WORK)/route_drc.rpt -verbose 1 -droute_end_iter 30
check_antennas -report_file $::env(ECO1_WORK)/antenna.rpt
write_def $::env(ECO1_ROUTED_DEF)
