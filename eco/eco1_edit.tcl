set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(ECO1_START)
set block [ord::get_db_block]

proc register_pin { name pin } {
  set cells [get_cells -quiet "u_ahb_regs.$name\$*"]
  if { [llength $cells] != 1 } {
    error "eco1: [llength $cells] registers match u_ahb_regs.$name"
  }
  return [get_pins -of_objects $cells -filter "name == $pin"]
}

# Output pins of the cells between the inputs and the endpoints, each with its values under the vectors.
# A vector gives a case value to every input, so a pin's value is a constant wherever its cone lies
# between those inputs alone.
proc cone_values { inputs endpoints vectors } {
  set ahead [dict create]
  foreach cell [get_fanout -from $inputs -flat -only_cells] {
    dict set ahead [get_full_name $cell] 1
  }
  set pins {}
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    if { [dict exists $ahead [get_full_name $cell]] } {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set values [dict create]
  foreach vector $vectors {
    foreach input $inputs value $vector {
      set_case_analysis $value $input
    }
    foreach pin $pins {
      dict append values [get_full_name $pin] [sta::pin_sim_logic_value $pin]
    }
  }
  foreach input $inputs {
    unset_case_analysis $input
  }
  return $values
}

proc matching_pins { values expected } {
  set high {}
  set low {}
  set inverted [string map {0 1 1 0} $expected]
  dict for {pin value} $values {
    if { $value eq $expected } {
      lappend high $pin
    } elseif { $value eq $inverted } {
      lappend low $pin
    }
  }
  return [list $high $low]
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc db_net { pin_name } {
  return [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
}

# The loads that a net reaches through buffers, each with the buffers on its way.
proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach load [tree_loads [[$inst findITerm X] getNet]] {
        lappend loads $load
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers that a pin reaches, by name without the bit
proc reached_registers { iterm } {
  set names [dict create]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    set name [get_full_name $end]
    regsub {\$.*} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    dict incr names $name
  }
  return [dict keys $names]
}

# free sites
# Fill cells are the only free sites of the routed design. A new cell takes the run of fill cells nearest to
# its target, the fill cells under it are removed, and what is left of them is filled again.
set fill_masters {}
foreach width {8 4 2 1} {
  lappend fill_masters [[ord::get_db] findMaster sg13g2_fill_$width]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set new_fill 0

set fill_index [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend fill_index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc fill_in_row { row } {
  set box [$row getBBox]
  set cells {}
  if { [dict exists $::fill_index [$box yMin]] } {
    foreach cell [dict get $::fill_index [$box yMin]] {
      lassign $cell x0 x1
      if { $x0 >= [$box xMin] && $x1 <= [$box xMax] } {
        lappend cells $cell
      }
    }
  }
  return [lsort -integer -index 0 $cells]
}

proc fill_gap { row x0 x1 } {
  set y [[$row getBBox] yMin]
  while { $x0 < $x1 } {
    foreach master $::fill_masters {
      if { [$master getWidth] <= $x1 - $x0 } {
        break
      }
    }
    set inst [odb::dbInst_create $::block $master eco1_fill_[incr ::new_fill]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    dict lappend ::fill_index $y [list $x0 [expr {$x0 + [$master getWidth]}] $inst]
    set x0 [expr {$x0 + [$master getWidth]}]
  }
}

# Routed shapes on Metal1 and Metal2 near the change. A new cell may not cover another net's Metal1, and
# each of its pins needs a track whose Metal2 is free over it, or the router cannot reach the pin without
# moving a wire that the ECO holds.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set routed_shapes {}

proc collect_routed_shapes { window } {
  lassign $window wx0 wy0 wx1 wy1
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            continue
          }
          lassign [$shape getViaXY] vx vy
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } else {
          set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if { ($layer eq $::metal1 || $layer eq $::metal2) && $x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1 } {
            lappend ::routed_shapes [list [expr {$layer eq $::metal1 ? 1 : 2}] $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  utl::report "eco1: [llength $::routed_shapes] routed Metal1 and Metal2 shapes near the change"
}

proc overlaps { level x0 y0 x1 y1 } {
  foreach shape $::routed_shapes {
    lassign $shape shape_level sx0 sy0 sx1 sy1
    if { $shape_level == $level && $sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1 } {
      return 1
    }
  }
  return 0
}

# pins of the master placed at x y in the row's orientation, on Metal1
proc pin_boxes { master x y orient } {
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $::metal1 } {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if { $orient eq "MX" } {
          set y0 [expr {$height - [$box yMax]}]
          set y1 [expr {$height - [$box yMin]}]
        }
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $y0}] [expr {$x + [$box xMax]}] [expr {$y + $y1}]]
      }
    }
    lappend pins $boxes
  }
  return $pins
}

# Metal2 is 0.2 um wide with 0.21 um spacing, so a via on a pin needs 0.31 um free on each side of its track.
proc site_is_free { master x y orient } {
  if { [overlaps 1 $x [expr {$y + 400}] [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight] - 400}]] } {
    return 0
  }
  foreach boxes [pin_boxes $master $x $y $orient] {
    set reachable 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for { set track [expr {(($x0 + 479) / 480) * 480}] } { $track <= $x1 } { incr track 480 } {
        if { ![overlaps 2 [expr {$track - 310}] [expr {$y0 - 200}] [expr {$track + 310}] [expr {$y1 + 200}]] } {
          set reachable 1
          break
        }
      }
      if { $reachable } {
        break
      }
    }
    if { !$reachable } {
      return 0
    }
  }
  return 1
}

proc place_in_fill { inst x y } {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { abs($row_y - $y) > 40000 || [$box xMax] < $x - 200000 || [$box xMin] > $x + 200000 } {
      continue
    }
    set run_start -1
    set run_end -1
    foreach cell [concat [fill_in_row $row] {{-1 -1 {}}}] {
      lassign $cell x0 x1
      if { $x0 == $run_end } {
        set run_end $x1
        continue
      }
      if { $run_end - $run_start >= $width } {
        for { set left $run_start } { $left <= $run_end - $width } { incr left $::site_width } {
          set cost [expr {abs($left + $width / 2.0 - $x) + abs($row_y - $y)}]
          if { ($best eq {} || $cost < [lindex $best 0])
               && [site_is_free [$inst getMaster] $left [[$row getBBox] yMin] [$row getOrient]] } {
            set best [list $cost $row $left]
          }
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if { $best eq {} } {
    error "eco1: no free site for [$inst getName] within 200 um"
  }
  lassign $best cost row left
  set right [expr {$left + $width}]
  foreach cell [fill_in_row $row] {
    lassign $cell x0 x1 fill
    if { $x1 <= $left || $x0 >= $right } {
      continue
    }
    set y [[$row getBBox] yMin]
    dict set ::fill_index $y [lsearch -all -inline -not -index 2 [dict get $::fill_index $y] $fill]
    odb::dbInst_destroy $fill
    if { $x0 < $left } {
      fill_gap $row $x0 $left
    }
    if { $x1 > $right } {
      fill_gap $row $right $x1
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return [expr {$cost / 1000.0}]
}

# clear of the error counts
set clear_inputs [list [register_pin write_active Q]]
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend clear_inputs [register_pin "write_word\[$bit\]" Q]
}
set count_pins [get_pins -of_objects [get_cells {u_ahb_regs.count_corrected* u_ahb_regs.count_uncorrectable*}] \
  -filter "name == D"]
set err_count 9
set vectors [list [concat 1 [split [string reverse [format %010b $err_count]] ""]]]
lappend vectors [concat 0 [split [string reverse [format %010b $err_count]] ""]]
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend vectors [concat 1 [split [string reverse [format %010b [expr {$err_count ^ (1 << $bit)}]]] ""]]
}
set expected "1[string repeat 0 11]"
lassign [matching_pins [cone_values $clear_inputs $count_pins $vectors] $expected] high low
utl::report "eco1: clear decode, [llength $high] pins active high, [llength $low] active low: $high $low"

# Buffers of the decode's tree match too, and its root is the one pin that no buffer drives.
proc roots { pins } {
  set found {}
  foreach pin $pins {
    if { ![is_buffer [[sta::sta_to_db_pin [get_pins $pin]] getInst]] } {
      lappend found $pin
    }
  }
  return $found
}
set high [roots $high]
set low [roots $low]
if { [llength $high] + [llength $low] != 1 } {
  error "eco1: the clear of the error counts is not one pin"
}

# read of ID
# The enable of every read-data register and the decode of word 0 are looked for as they stand. Word 0 is
# mapped and read-only, so its read never has an error response.
set bus_inputs [get_ports {ahb_hsel ahb_htrans[1] ahb_hready ahb_hwrite}]
for { set bit 2 } { $bit < 12 } { incr bit } {
  lappend bus_inputs [get_ports "ahb_haddr\[$bit\]"]
}
set read_data_pins [get_pins -of_objects [get_cells u_ahb_regs.ahb_hrdata*] -filter "name == D"]
set vectors {}
foreach control {{1 1 1 0} {0 1 1 0} {1 0 1 0} {1 1 0 0} {1 1 1 1}} {
  lappend vectors [concat $control [string repeat "0 " 10]]
}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend vectors [concat {1 1 1 0} [split [string reverse [format %010b [expr {1 << $bit}]]] ""]]
}
foreach control {{0 1 1 0} {1 1 1 1}} {
  lappend vectors [concat $control {0 0 1 0 0 0 0 0 0 0}]
}
set values [cone_values $bus_inputs $read_data_pins $vectors]
lassign [matching_pins $values "10000[string repeat 1 10]00"] read_high read_low
lassign [matching_pins $values "11111[string repeat 0 10]00"] word_high word_low
lassign [matching_pins $values "1[string repeat 0 16]"] id_high id_low
utl::report "eco1: read enable $read_high / $read_low, word 0 $word_high / $word_low, read of word 0 $id_high / $id_low"
set read_high [roots $read_high]
set word_high [roots $word_high]
if { [llength $read_high] == 0 || [llength $word_high] != 1 } {
  error "eco1: no read enable or no single decode of word 0"
}

# edits
set new_cells {}
set changed_nets [dict create]

proc new_cell { master name } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::new_cells $inst
  return $inst
}

# A net of the frozen design that only loses loads keeps its wiring to the loads it keeps. Every other
# changed net is routed again whole.
set gaining_nets [dict create]

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  dict set ::changed_nets $name 1
  dict set ::gaining_nets $name 1
  return $net
}

proc move_iterm { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    dict set ::changed_nets [[$iterm getNet] getName] 1
    if { ![$iterm isInputSignal] } {
      dict set ::gaining_nets [[$iterm getNet] getName] 1
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  dict set ::gaining_nets [$net getName] 1
}

proc connect { inst pin net } {
  move_iterm [$inst findITerm $pin] $net
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The new cell goes next to the placed cells on its nets.
proc place_new { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [$cell isPlaced] } {
        lassign [location $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set distance [place_in_fill $inst $x $y]
  utl::report [format "eco1: %s (%s) placed %.1f um from the centre of its pins" [$inst getName] \
    [[$inst getMaster] getName] $distance]
}

# classes of the loads below a pin of the clear tree
proc clear_class { iterm } {
  set inst [$iterm getInst]
  if { [is_buffer $inst] } {
    set classes {}
    foreach load [tree_loads [[$inst findITerm X] getNet]] {
      lappend classes {*}[clear_class $load]
    }
    return [lsort -unique $classes]
  }
  set registers [reached_registers $iterm]
  set classes {}
  if { "u_ahb_regs.count_corrected" in $registers } {
    lappend classes corrected
  }
  if { "u_ahb_regs.count_uncorrectable" in $registers } {
    lappend classes uncorrectable
  }
  if { [llength $classes] != 1 } {
    error "eco1: [$inst getName] of the clear tree reaches $registers"
  }
  return $classes
}

# Pins of one class that leave the tree: whole branches where a buffer serves that class alone, else the
# loads inside a shared buffer's branch.
proc branch_pins { net class } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set classes [clear_class $iterm]
    if { $classes eq $class } {
      lappend pins $iterm
    } elseif { [llength $classes] > 1 } {
      lappend pins {*}[branch_pins [[[$iterm getInst] findITerm X] getNet] $class]
    }
  }
  return $pins
}

# Up to 8 pins move onto the net itself, more through buffers of 8 pins each, in groups taken along x.
proc move_pins { pins net name } {
  set groups [expr {([llength $pins] + 7) / 8}]
  if { $groups > 8 } {
    error "eco1: [llength $pins] pins are more than one level of buffers drives"
  }
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [location [$a getInst]] 0] - [lindex [location [$b getInst]] 0]}
  }}} $pins]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  for { set group 0 } { $group < $groups } { incr group } {
    if { $groups == 1 } {
      set group_net $net
    } else {
      set group_net [new_net ${name}_$group]
      set buffer [new_cell sg13g2_buf_2 ${name}_buffer_$group]
      connect $buffer A $net
      connect $buffer X $group_net
    }
    foreach iterm [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      move_iterm $iterm $group_net
    }
  }
}

# clear of each count
# One count keeps the tree, and the other count's loads move to a new net, whichever moves fewer pins and then
# touches fewer of the tree's nets. Each count's net gets the decode gated by the write's lanes of its count.
set clear_driver [sta::sta_to_db_pin [get_pins [lindex [concat $high $low] 0]]]
set clear_net [$clear_driver getNet]
set corrected_pins [branch_pins $clear_net corrected]
set uncorrectable_pins [branch_pins $clear_net uncorrectable]
proc pin_nets { pins } {
  set nets [dict create]
  foreach iterm $pins {
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict size $nets]
}
set choices [lsort -integer -index 2 [lsort -integer -index 1 [list \
  [list corrected [pin_nets $corrected_pins] [llength $corrected_pins]] \
  [list uncorrectable [pin_nets $uncorrectable_pins] [llength $uncorrectable_pins]]]]]
set moved [lindex $choices 0 0]
set moved_pins [set ${moved}_pins]
utl::report "eco1: [$clear_net getName] keeps its tree, [llength $moved_pins] pins of the $moved count move from\
  [pin_nets $moved_pins] nets"
set lanes {corrected {0 1} uncorrectable {2 3}}
set gate_master [expr {[llength $low] ? "sg13g2_nand2b_1" : "sg13g2_and2_1"}]
set decode_net [new_net eco1_count_clear]
set decode_pin [expr {[llength $low] ? "A_N" : "A"}]
connect [$clear_driver getInst] [[$clear_driver getMTerm] getName] $decode_net
foreach count {corrected uncorrectable} {
  set lane_net [new_net eco1_${count}_lanes]
  set lane_gate [new_cell sg13g2_or2_1 eco1_${count}_lanes_gate]
  foreach pin {A B} lane [dict get $lanes $count] {
    connect $lane_gate $pin [[sta::sta_to_db_pin [register_pin "write_lanes\[$lane\]" Q]] getNet]
  }
  connect $lane_gate X $lane_net
  set gate [new_cell $gate_master eco1_${count}_clear_gate]
  connect $gate $decode_pin $decode_net
  connect $gate B $lane_net
  if { $count eq $moved } {
    set count_net [new_net eco1_${count}_clear]
    move_pins $moved_pins $count_net eco1_${count}_clear
  } else {
    set count_net $clear_net
  }
  connect $gate [expr {[llength $low] ? "Y" : "X"}] $count_net
}

# ID 0x4B44_0101
# Bit 0 of the read data is also set by a read of word 0.
proc distance { pin inst } {
  lassign [location [[sta::sta_to_db_pin [get_pins $pin]] getInst]] x0 y0
  lassign [location $inst] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set read_register [sta::sta_to_db_inst [get_cells u_ahb_regs.ahb_hrdata\[0\]*]]
set read_enable [lindex [lsort -command {apply {{a b} {
  expr {[distance $a $::read_register] - [distance $b $::read_register]}
}}} $read_high] 0]
set id_gate [new_cell sg13g2_a21o_1 eco1_id_bit0_gate]
connect $id_gate A1 [db_net $read_enable]
connect $id_gate A2 [db_net [lindex $word_high 0]]
connect $id_gate B1 [[$read_register findITerm D] getNet]
connect $read_register D [new_net eco1_id_bit0]
connect $id_gate X [$block findNet eco1_id_bit0]

# placement, loads first, so that each cell goes next to the cells that it drives
set window {}
foreach name [dict keys $changed_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [[$iterm getInst] isPlaced] } {
      lassign [location [$iterm getInst]] x y
      if { $window eq {} } {
        set window [list $x $y $x $y]
      }
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
}
lassign $window x0 y0 x1 y1
collect_routed_shapes [list [expr {$x0 - 100000}] [expr {$y0 - 60000}] [expr {$x1 + 100000}] [expr {$y1 + 60000}]]
foreach pattern {eco1_*_buffer_* eco1_*_clear_gate eco1_id_*_gate eco1_*_lanes_gate} {
  foreach inst $new_cells {
    if { [string match $pattern [$inst getName]] && ![$inst isPlaced] } {
      place_new $inst
    }
  }
}
global_connect

# outputs
set routed {}
set pruned {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if { [dict exists $gaining_nets $name] } {
    lappend routed $name
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    lappend pruned $name
  }
}
foreach {path names} [list $::env(ECO1_NETS) $routed $::env(ECO1_PRUNED) $pruned] {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}
utl::report "eco1: [llength $new_cells] cells added, [llength $routed] nets to route, [llength $pruned] nets that lose\
  loads only, $new_fill fill cells"
write_db $::env(ECO1_PATCHED_ODB)
write_def $::env(ECO1_PATCHED_DEF)
