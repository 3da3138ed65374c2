# wire parasitics for estimates
# The values are fitted to the routed extraction at the slow corner (capacitance 1.12 times nominal) on nets
# over 100 um, so that long nets are estimated at or above their extraction (runs/parasitics-1). The kit's
# own values gave Metal5 0.086 fF/um against 0.238 extracted. Typical and fast take the extraction's own
# capacitance scale, so that hold at fast is not repaired on slow wires. A session with one corner loaded
# names it in rc_corner, and takes the slow values otherwise.
set rc_scales {slow 1.0 typ 0.893 fast 0.786}
set rc_corners {}
foreach scene [sta::scenes] {
  if { [dict exists $rc_scales $scene] } {
    lappend rc_corners $scene $scene
  } elseif { [info exists ::rc_corner] } {
    lappend rc_corners $scene $::rc_corner
  } else {
    lappend rc_corners $scene slow
  }
}

foreach {scene corner} $rc_corners {
  set scale [dict get $rc_scales $corner]
  set corner_args {}
  if { $scene ne "default" } {
    set corner_args [list -corner $scene]
  }

  # routing layers
  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc {*}$corner_args -layer Metal2 -resistance 4.5E-04 -capacitance [expr {1.90E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal3 -resistance 4.5E-04 -capacitance [expr {2.45E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal4 -resistance 4.5E-04 -capacitance [expr {2.15E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal5 -resistance 4.5E-04 -capacitance [expr {2.60E-04 * $scale}]

  # wires before global route
  set_wire_rc {*}$corner_args -signal -resistance 1.2E-03 -capacitance [expr {2.65E-04 * $scale}]
  set_wire_rc {*}$corner_args -clock -resistance 1.2E-03 -capacitance [expr {2.55E-04 * $scale}]

  # vias, per cut as extracted
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner_args -via $via -resistance 2.0E-2
  }
  set_layer_rc {*}$corner_args -via TopVia1 -resistance 0.4E-3
  set_layer_rc {*}$corner_args -via TopVia2 -resistance 0.22E-3
}
