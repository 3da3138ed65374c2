# Scratch session of the held-net route. Every net that the ECO leaves as it was becomes a special net
# whose shapes are special wires, so that the router sees it as metal and can neither rip it up nor move it.
# Only the ECO's own nets are then routed, and their wiring is taken back into the ECO's layout. The
# router reads the layout from DEF here, since from the database it stops on the converted nets.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO1_PATCHED_DEF)
set block [ord::get_db_block]

source $::env(FLOW_ROOT)/eco/eco1_wires.tcl

set changed [dict create]
set names [open $::env(ECO1_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set changed $name 1
}
close $names

# Nets that only lose loads are cut back to the loads they keep, unless what they keep lies over a pin that
# a rerouted net must reach; such a net is routed again whole. Nets named in released.txt, held neighbours
# that a first route could not pass, are routed again as well.
set released_file $::env(ECO1_WORK)/released.txt
if { [file exists $released_file] } {
  set names [open $released_file]
  foreach name [split [string trim [read $names]] "\n"] {
    dict set changed $name 1
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $names
}
set names [open $::env(ECO1_PRUNED)]
set pruned [split [string trim [read $names]] "\n"]
close $names
set routed_pins {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [lsearch -exact $pruned [[$iterm getNet] getName]] < 0 } {
      set box [$iterm getBBox]
      lappend routed_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set entries [net_entries $::env(ECO1_PATCHED_DEF)]
set kept {}
set file [open $::env(ECO1_WORK)/pruned.def w]
foreach name $pruned {
  set net [$block findNet $name]
  lassign [prune_wiring [dict get $entries $name] [net_pin_boxes $net]] entry removed
  set extended [regexp {\(\s*[-0-9*]+\s+[-0-9*]+\s+[-0-9]+\s*\)} [dict get $entries $name]]
  if { [dict exists $changed $name] || $extended || [wiring_covers_pins $entry $routed_pins] } {
    utl::report "eco1 route: $name is routed again whole, since its remaining wiring lies over a moved pin or has\
      extended points"
    dict set changed $name 1
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  utl::report "eco1 route: $name keeps its wiring but $removed items"
  odb::dbWire_destroy [$net getWire]
  encode_wire $net $entry
  dict set entries $name $entry
  lappend kept $name
  puts -nonewline $file $entry
}
close $file
set file [open $::env(ECO1_WORK)/pruned.def]
set text [read $file]
close $file
set file [open $::env(ECO1_WORK)/pruned.def w]
puts $file "NETS [llength $kept] ;\n${text}END NETS"
close $file
set file [open $::env(ECO1_WORK)/routed.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file

# held nets
set tech [ord::get_db_tech]
set held 0
set shapes 0
set patches 0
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
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  # The path iterator leaves out the router's patches, so they are taken from the DEF.
  if { [dict exists $entries [$net getName]] } {
    lassign [wiring_items [dict get $entries [$net getName]]] head items
    foreach item $items {
      if { [dict get $item patch] } {
        lassign [lindex [dict get $item points] 0] x y
        lassign [dict get $item rect] x0 y0 x1 y1
        odb::dbSBox_create $special_wire [$tech findLayer [dict get $item layer]] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] NONE
        incr patches
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "eco1 route: $held nets held as $shapes special shapes and $patches patches"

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
