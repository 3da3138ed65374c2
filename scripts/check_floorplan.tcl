set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

set database build/flow/results/ihp-sg13g2/keady_dmc/base/3_place.odb
if { [info exists ::env(FLOW_DATABASE)] } {
  set database $::env(FLOW_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fail { message } {
  upvar #0 faults faults
  puts "FAIL: $message"
  incr faults
}

proc microns { value } {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# starting utilization and shape
# The core is a whole number of sites wide and of 3.78 um rows high, which moves the utilization by under
# 0.3 points, so 0.5 points of tolerance separates rounding from a wrong setting.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set start_cells [odb::dbDoubleProperty_find $block start_cell_area]
set start_macros [odb::dbDoubleProperty_find $block start_macro_area]
if { $start_cells eq "NULL" || $start_macros eq "NULL" } {
  fail "the database has no record of the synthesized area"
} else {
  set utilization [expr {100.0 * ([$start_cells getValue] + [$start_macros getValue]) / ($core_width * $core_height)}]
  set target [dict get $settings START_UTILIZATION]
  if { abs($utilization - $target) > 0.5 } {
    fail [format "starting utilization %.2f%%, specified %s%%" $utilization $target]
  }
  puts [format "starting utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    $utilization [$start_cells getValue] [$start_macros getValue] $core_width $core_height]
}
set aspect [expr {$core_width / $core_height}]
if { abs($aspect - [dict get $settings START_ASPECT]) > 0.05 } {
  fail [format "core aspect %.3f:1, specified %s:1 with the long side south" $aspect [dict get $settings START_ASPECT]]
}

# macro rows, orientation and keep-outs
# Return and descriptor SRAMs face their pins north, write-data SRAMs south. Rows stop 10 um from every
# macro, and the 20 um band on the pin edge is a hard placement blockage.
set halo [expr {10 * $dbu}]
set pin_halo [expr {20 * $dbu}]
set rows_y [dict create]
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^(u_(return|wdata|desc)_ram[0-9])[./]u_macro$} $name -> wrapper kind] } {
    fail "macro $name is not one of the planned SRAMs"
    continue
  }
  set box [$inst getBBox]
  set macro_height [$box getDY]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set pin_y [[$iterm getBBox] yMin]
      break
    }
  }
  set faces [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
  set planned [expr {$kind eq "wdata" ? "south" : "north"}]
  if { $faces ne $planned } {
    fail "$wrapper faces its pins $faces ([$inst getOrient]), planned $planned"
  }
  dict lappend rows_y $kind [$box yMin]
  if { $wrapper eq "u_wdata_ram0" } {
    set macro_left [$box xMin]
    set macro_right [$box xMax]
  }
  if { $faces eq "north" } {
    set band [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $pin_halo}]]
  } else {
    set band [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $pin_halo}] [expr {[$box xMax] + $halo}] [$box yMin]]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= [lindex $band 0] && [$area yMin] <= [lindex $band 1]
         && [$area xMax] >= [lindex $band 2] && [$area yMax] >= [lindex $band 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "$wrapper has no 20 um blockage on its pin edge"
  }
  lappend keepouts $wrapper [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] $band
}
foreach kind {return wdata desc} count {3 3 2} {
  if { ![dict exists $rows_y $kind] || [llength [dict get $rows_y $kind]] != $count
       || [llength [lsort -unique [dict get $rows_y $kind]]] != 1 } {
    fail "the $kind row does not hold $count SRAMs in one row"
  }
}
if { [dict size $rows_y] != 3 } {
  puts "check_floorplan: the three SRAM rows are missing, nothing more can be judged"
  exit 1
}
if { !([lindex [dict get $rows_y return] 0] > [lindex [dict get $rows_y wdata] 0]
     && [lindex [dict get $rows_y wdata] 0] > [lindex [dict get $rows_y desc] 0]) } {
  fail "the rows are not return, write data and descriptor from north to south"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {wrapper keepout band} $keepouts {
    if { [$box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$box xMax]
         && [$box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$box yMax] } {
      fail "row [$row getName] enters the 10 um keep-out of $wrapper"
    }
  }
}

# Open rows stand in the io corridor and the read channel beside the first column of macros, 60 um and
# 90 um of them as planned.
set macro_top [expr {[lindex [dict get $rows_y wdata] 0] + $macro_height}]
foreach {band low high planned} [list \
    "io corridor" $macro_top [lindex [dict get $rows_y return] 0] 60 \
    "read channel" [expr {[lindex [dict get $rows_y desc] 0] + $macro_height}] [lindex [dict get $rows_y wdata] 0] 90] {
  set heights {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $low || [$box yMax] > $high || [$box xMin] >= $macro_right || [$box xMax] <= $macro_left } {
      continue
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if { ![$blockage isSoft] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]
           && [$area xMin] < $macro_right && $macro_left < [$area xMax] } {
        set blocked 1
      }
    }
    if { !$blocked } {
      lappend heights [$box yMin]
    }
  }
  set height [expr {[llength [lsort -unique $heights]] * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  if { $height < $planned - 4 } {
    fail [format "the %s holds %.1f um of rows, planned %d um" $band $height $planned]
  }
  puts [format "%s: %.1f um of rows" $band $height]
}

set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach {wrapper keepout band} $keepouts {
    foreach area [list $keepout $band] {
      if { [$box xMin] < [lindex $area 2] && [lindex $area 0] < [$box xMax]
           && [$box yMin] < [lindex $area 3] && [lindex $area 1] < [$box yMax] } {
        if { $intruders < 10 } {
          fail "[$inst getName] lies in the keep-out of $wrapper"
        }
        incr intruders
      }
    }
  }
}

# pin sides
set die [$block getDieArea]
set sides {
  north {fab_* ahb_* scan_* test_mode}
  south {dfi_* ctl_clk scan_clk ctl_rst_n}
  west {io_to_l2_in* l2_to_io_out* io_clk io_rst_n}
  east {io_to_l2_out* l2_to_io_in*}
}
set io_bottom [lindex [dict get $rows_y wdata] 0]
set io_top [expr {[lindex [dict get $rows_y return] 0] + $macro_height}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if { [lsort -unique $layers] ne "TopMetal1" } {
      fail "supply pin $name is on [lsort -unique $layers], planned TopMetal1"
    }
    continue
  }
  set planned ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set planned $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if { $planned eq "" || [llength $bpins] == 0 } {
    fail "pin $name has no planned side or no shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if { $side ne $planned } {
    fail "pin $name is on the $side edge, planned $planned"
  }
  if { $planned in {west east} && [string match *_to_* $name] } {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $y < $io_bottom - 20 * $dbu || $y > $io_top + 20 * $dbu } {
      fail "pin $name lies outside the io span beside the rows"
    }
  }
  if { [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5} } {
    fail "pin $name is not on Metal2 to Metal5"
  }
}

# scan_clk beside ctl_clk
set clock_x {}
foreach port {ctl_clk scan_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  lappend clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set apart [expr {abs([lindex $clock_x 0] - [lindex $clock_x 1])}]
if { $apart > 50 } {
  fail [format "scan_clk stands %.1f um from ctl_clk, planned beside it" $apart]
}

# signal layers
if { [dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5" } {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], planned Metal2 to Metal5"
}

# scan chains
# Each chain runs from scan_in[n] through SCD and Q of its flops to the gate that drives scan_out[n]. Repair
# buffers on the way are followed.
proc chain_step { net index } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        return $inst
      } elseif { [$inst getName] eq "scan_out_gate$index" && $pin eq "B" } {
        return end
      } elseif { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $pin eq "A" } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    incr scan_flops
  }
}
set chained 0
set complete 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm eq "NULL" } {
    fail "scan_in\[$index\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set step [chain_step $net $index]
  set last ""
  while { $step ni {"" end} && $length <= $scan_flops } {
    incr length
    set last $step
    set net [[$step findITerm Q] getNet]
    set step [expr {$net eq "NULL" ? "" : [chain_step $net $index]}]
  }
  incr chained $length
  if { $step eq "end" && $length > 0 } {
    incr complete
    if { [regexp {_stage1|sync_stages\\?\[0\\?\]} [$last getName]] } {
      fail "scan chain $index ends on the first stage of a synchronizer, [$last getName]"
    }
  } else {
    fail "scan chain $index is not stitched from scan_in to scan_out ($length flops)"
  }
}
if { $chained != $scan_flops } {
  fail "chains hold $chained of $scan_flops scan flops"
}
puts "scan chains: $complete complete, $chained of $scan_flops flops"

if { $faults > 0 } {
  puts "check_floorplan: $faults faults in $database"
  exit 1
}
puts "check_floorplan: pass"
