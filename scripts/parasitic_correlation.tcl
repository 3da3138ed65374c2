# Compares the routed extraction of every net with the flow's own estimates at placement and global route.
# openroad -threads 3 -exit scripts/parasitic_correlation.tcl, with CORRELATION_RESULTS (the flow's results),
# CORRELATION_SPEF (the routed extraction), CORRELATION_OUT (a scratch folder) and optionally CORRELATION_RC
# (the layer RC file under test, by default the platform's).

set script [file normalize [info script]]
set results $::env(CORRELATION_RESULTS)
set out $::env(CORRELATION_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_file $platform_dir/setRC.tcl
if { [info exists ::env(CORRELATION_RC)] } {
  set rc_file $::env(CORRELATION_RC)
}
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib
file mkdir $out

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib

# estimate pass
# A database holds one design per session, so each estimate runs in its own openroad child.
if { [info exists ::env(CORRELATION_ESTIMATE)] } {
  set stage $::env(CORRELATION_ESTIMATE)
  set database [dict get {placement 3_place cts 4_cts global_routing 5_1_grt} $stage]
  read_db $results/$database.odb
  read_sdc $results/$database.sdc
  source $rc_file
  if { $stage eq "global_routing" } {
    estimate_parasitics -global_routing -spef_file $out/$stage.spef
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ni {POWER GROUND} } {
        lappend names [$net getName]
      }
    }
    report_wire_length -net $names -global_route -file $out/guide_length.csv
  } else {
    estimate_parasitics -placement -spef_file $out/$stage.spef
  }
  exit
}

proc run_estimate { stage } {
  set log $::out/$stage.log
  file delete $::out/$stage.spef
  if { [catch {exec env CORRELATION_ESTIMATE=$stage openroad -no_splash -threads 1 -exit $::script >& $log}] } {
    utl::error FLW 950 "estimate at $stage failed, see $log"
  }
  if { ![file exists $::out/$stage.spef] } {
    utl::error FLW 951 "estimate at $stage wrote no SPEF"
  }
}
run_estimate placement
run_estimate cts
run_estimate global_routing

# spef reader
# Every net gets its total capacitance (fF, coupling included), its total resistance (ohm) and the
# wire-only Elmore delay from its driver to the worst sink (ps). Pin capacitance is left out on both sides.
proc read_spef_nets { file prefix } {
  upvar #0 ${prefix}_cap cap ${prefix}_res res ${prefix}_delay delay ${prefix}_coupling coupling
  set channel [open $file r]
  fconfigure $channel -buffersize 1048576
  set cap_scale 1.0
  set res_scale 1.0
  set section header
  set count 0
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    set fields [split $line " "]
    set key [lindex $fields 0]
    switch -- $key {
      *C_UNIT {
        set cap_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "PF" ? 1000.0 : 1.0)}]
        continue
      }
      *R_UNIT {
        set res_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1000.0 : 1.0)}]
        continue
      }
      *NAME_MAP - *PORTS {
        set section [string range $key 1 end]
        continue
      }
      *D_NET {
        set name [lindex $fields 1]
        if { [info exists names($name)] } {
          set name $names($name)
        }
        set name [string map {\\ {}} $name]
        set cap($name) [expr {[lindex $fields 2] * $cap_scale}]
        set coupling($name) 0.0
        set total_res 0.0
        set driver ""
        set sinks {}
        array unset node_cap
        array unset adjacent
        set section net
        continue
      }
      *CONN - *CAP - *RES {
        set section [string range $key 1 end]
        continue
      }
      *END {
        set res($name) $total_res
        set delay($name) [elmore $driver $sinks node_cap adjacent]
        set section none
        incr count
        continue
      }
    }
    switch -- $section {
      NAME_MAP {
        set names($key) [lindex $fields 1]
      }
      CONN {
        set direction [lindex $fields 2]
        if { ($key eq "*I" && $direction eq "O") || ($key eq "*P" && $direction eq "I") } {
          set driver [lindex $fields 1]
        } elseif { $key eq "*I" || $key eq "*P" } {
          lappend sinks [lindex $fields 1]
        }
      }
      CAP {
        set node [lindex $fields 1]
        if { [llength $fields] == 4 } {
          set value [expr {[lindex $fields 3] * $cap_scale}]
          set coupling($name) [expr {$coupling($name) + $value}]
        } else {
          set value [expr {[lindex $fields 2] * $cap_scale}]
        }
        if { [info exists node_cap($node)] } {
          set node_cap($node) [expr {$node_cap($node) + $value}]
        } else {
          set node_cap($node) $value
        }
      }
      RES {
        set value [expr {[lindex $fields 3] * $res_scale}]
        set total_res [expr {$total_res + $value}]
        lappend adjacent([lindex $fields 1]) [lindex $fields 2] $value
        lappend adjacent([lindex $fields 2]) [lindex $fields 1] $value
      }
    }
  }
  close $channel
  return $count
}

# Resistor loops are cut where the breadth-first walk from the driver meets a node again.
proc elmore { driver sinks cap_name adjacent_name } {
  upvar $cap_name node_cap $adjacent_name adjacent
  if { $driver eq "" || ![info exists adjacent($driver)] } {
    return 0.0
  }
  set order [list $driver]
  set seen($driver) 1
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set node [lindex $order $i]
    foreach { next value } $adjacent($node) {
      if { ![info exists seen($next)] } {
        set seen($next) 1
        set parent($next) $node
        set edge($next) $value
        lappend order $next
      }
    }
  }
  foreach node $order {
    set down($node) [expr {[info exists node_cap($node)] ? $node_cap($node) : 0.0}]
  }
  for { set i [expr {[llength $order] - 1}] } { $i > 0 } { incr i -1 } {
    set node [lindex $order $i]
    set down($parent($node)) [expr {$down($parent($node)) + $down($node)}]
  }
  set time($driver) 0.0
  foreach node [lrange $order 1 end] {
    set time($node) [expr {$time($parent($node)) + $edge($node) * $down($node) * 1e-3}]
  }
  set worst 0.0
  foreach sink $sinks {
    if { [info exists time($sink)] && $time($sink) > $worst } {
      set worst $time($sink)
    }
  }
  return $worst
}

puts "routed nets [read_spef_nets $::env(CORRELATION_SPEF) routed]"
puts "global route nets [read_spef_nets $out/global_routing.spef grt]"
puts "placement nets [read_spef_nets $out/placement.spef place]"
puts "clock tree nets [read_spef_nets $out/cts.spef cts]"

# guide length
set channel [open $out/guide_length.csv r]
gets $channel
while { [gets $channel line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [llength $fields] >= 3 } {
    set guide_length([string map {\\ {}} [lindex $fields 1]]) [lindex $fields 2]
  }
}
close $channel
if { [array size guide_length] == 0 } {
  utl::error FLW 952 "no global route length in $out/guide_length.csv"
}

# routed design and slack
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $::env(CORRELATION_SPEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_name } {
    lappend srams [$inst getName] [$inst getBBox]
  }
}

# routed length by layer
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set decoder [odb::dbWireDecoder]
set rows {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set key [string map {\\ {}} $name]
  if { ![info exists routed_cap($key)] } {
    continue
  }
  foreach layer $layers {
    set length($layer) 0.0
  }
  set vias 0
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $decoder begin $wire
    set last ""
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
           || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
        set last ""
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [$decoder getPoint]
        if { $last ne "" } {
          set layer [[$decoder getLayer] getName]
          set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
          if { [info exists length($layer)] } {
            set length($layer) [expr {$length($layer) + $step}]
          }
        }
        set last $point
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        incr vias
      }
    }
  }

  # pins, box and slack
  set xs {}
  set ys {}
  set sram_pins 0
  set driver_slack ""
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if { [[[$iterm getInst] getMaster] getName] eq $sram_name } {
      incr sram_pins
    }
    if { [$iterm isOutputSignal] } {
      set pin [sta::find_pin [$iterm getName]]
      if { $pin ne "NULL" } {
        set driver_slack [get_property $pin slack_max]
      }
      set driver [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver_slack [get_property [get_ports [$bterm getName]] slack_max]
      set driver [$bterm getName]
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_min [lindex $xs 0]
  set x_max [lindex $xs end]
  set y_min [lindex $ys 0]
  set y_max [lindex $ys end]
  set hpwl [expr {($x_max - $x_min + $y_max - $y_min) / $dbu}]

  # SRAMs that the pin box spans
  set crossed 0
  foreach { sram box } $srams {
    if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
      incr crossed
    }
  }

  set routed_length 0.0
  foreach layer $layers {
    set routed_length [expr {$routed_length + $length($layer)}]
  }
  set type [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set row [dict create net $key type $type fanout [expr {[llength $xs] - 1}] hpwl_um $hpwl \
    guide_um [expr {[info exists guide_length($key)] ? $guide_length($key) : ""}] routed_um $routed_length]
  foreach layer $layers {
    dict set row ${layer}_um $length($layer)
  }
  dict set row vias $vias
  foreach { label prefix } {routed routed grt grt cts cts place place} {
    foreach { field array } {cap_ff cap res_ohm res elmore_ps delay} {
      upvar #0 ${prefix}_$array values
      dict set row ${label}_$field [expr {[info exists values($key)] ? $values($key) : ""}]
    }
  }
  dict set row routed_coupling_ff $routed_coupling($key)
  dict set row slack_ns $driver_slack
  dict set row sram_pins $sram_pins
  dict set row srams_spanned $crossed
  dict set row driver $driver
  dict set row box_um [format "%.0f %.0f %.0f %.0f" [expr {$x_min / $dbu}] [expr {$y_min / $dbu}] \
    [expr {$x_max / $dbu}] [expr {$y_max / $dbu}]]
  lappend rows $row
}
if { [llength $rows] == 0 } {
  utl::error FLW 953 "no routed net matched the extraction"
}

set channel [open $out/nets.csv w]
puts $channel [join [dict keys [lindex $rows 0]] ","]
foreach row $rows {
  puts $channel [join [dict values $row] ","]
}
close $channel

# statistics
proc summary { pairs } {
  if { [llength $pairs] == 0 } {
    return [list 0 - - - -]
  }
  set ratios {}
  set weighted 0.0
  set total 0.0
  foreach { ratio weight } $pairs {
    lappend ratios $ratio
    set weighted [expr {$weighted + $ratio * $weight}]
    set total [expr {$total + $weight}]
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  set mean [expr {[tcl::mathop::+ {*}$ratios] / $count}]
  set median [lindex $ratios [expr {$count / 2}]]
  set p90 [lindex $ratios [expr {min($count - 1, int(0.9 * $count))}]]
  set length_weighted [expr {$total > 0 ? $weighted / $total : 0.0}]
  return [list $count [format %.3f $mean] [format %.3f $median] [format %.3f $p90] [format %.3f $length_weighted]]
}

set report [open $out/table.txt w]
proc emit { channel text } {
  puts $text
  puts $channel $text
}

emit $report "routed / estimate, per net: count mean median p90 length-weighted"
foreach metric {cap_ff elmore_ps} {
  foreach estimate {grt cts place} {
    foreach group {signal clock} {
      foreach { subset test } {
        all {1}
        over_100um {[dict get $row routed_um] > 100.0}
        critical {[dict get $row slack_ns] ne "" && [dict get $row slack_ns] < 0.0}
      } {
        set pairs {}
        foreach row $rows {
          if { [dict get $row type] ne $group } {
            continue
          }
          set routed [dict get $row routed_$metric]
          set estimated [dict get $row ${estimate}_$metric]
          if { $routed eq "" || $estimated eq "" || $estimated <= 0.0 || $routed <= 0.0 } {
            continue
          }
          if { [expr $test] } {
            lappend pairs [expr {$routed / $estimated}] [dict get $row routed_um]
          }
        }
        emit $report [format "%-10s %-6s %-7s %-11s %7s %7s %7s %7s %7s" $metric $estimate $group $subset {*}[summary $pairs]]
      }
    }
  }
}

# layer fit
# Least squares of each net's extracted capacitance and resistance on its routed length per layer and its
# via count, over signal nets with at least 20 um of wire.
proc solve { matrix vector } {
  set size [llength $vector]
  for { set i 0 } { $i < $size } { incr i } {
    set pivot $i
    for { set j $i } { $j < $size } { incr j } {
      if { abs([lindex $matrix $j $i]) > abs([lindex $matrix $pivot $i]) } {
        set pivot $j
      }
    }
    set swap [lindex $matrix $i]
    lset matrix $i [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $i]
    lset vector $i [lindex $vector $pivot]
    lset vector $pivot $swap
    set diagonal [lindex $matrix $i $i]
    if { abs($diagonal) < 1e-12 } {
      return {}
    }
    for { set j 0 } { $j < $size } { incr j } {
      if { $j == $i } {
        continue
      }
      set factor [expr {[lindex $matrix $j $i] / $diagonal}]
      for { set k $i } { $k < $size } { incr k } {
        lset matrix $j $k [expr {[lindex $matrix $j $k] - $factor * [lindex $matrix $i $k]}]
      }
      lset vector $j [expr {[lindex $vector $j] - $factor * [lindex $vector $i]}]
    }
  }
  set solution {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend solution [expr {[lindex $vector $i] / [lindex $matrix $i $i]}]
  }
  return $solution
}

set columns [concat [lmap layer $layers {string cat $layer _um}] vias]
foreach quantity {cap_ff res_ohm} {
  set size [llength $columns]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach row $rows {
    if { [dict get $row type] ne "signal" || [dict get $row routed_um] < 20.0 } {
      continue
    }
    set samples [lmap column $columns {dict get $row $column}]
    set target [dict get $row routed_$quantity]
    for { set i 0 } { $i < $size } { incr i } {
      lset vector $i [expr {[lindex $vector $i] + [lindex $samples $i] * $target}]
      for { set j 0 } { $j < $size } { incr j } {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $samples $i] * [lindex $samples $j]}]
      }
    }
  }
  # a layer without wire (Metal1) would leave the system singular
  for { set i 0 } { $i < $size } { incr i } {
    lset matrix $i $i [expr {[lindex $matrix $i $i] + 1e-6}]
  }
  set fit($quantity) [solve $matrix $vector]
}

# platform values, in ohm/um and fF/um
set channel [open $rc_file r]
foreach line [split [read $channel] "\n"] {
  if { [regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c] } {
    set platform_res($layer) [expr {$r * 1000.0}]
    set platform_cap($layer) [expr {$c * 1000.0}]
  }
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r] } {
    set platform_via($layer) [expr {$r * 1000.0}]
  }
  if { [regexp {set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c] } {
    set platform_res($kind) [expr {$r * 1000.0}]
    set platform_cap($kind) [expr {$c * 1000.0}]
  }
}
close $channel

emit $report ""
emit $report "per layer: nets over 80% on the layer, their median fF/um, fitted fF/um, platform fF/um, fitted ohm/um, platform ohm/um"
foreach layer $layers index {0 1 2 3 4} {
  set per_length {}
  foreach row $rows {
    set routed_length [dict get $row routed_um]
    if { [dict get $row type] eq "signal" && $routed_length >= 20.0
         && [dict get $row ${layer}_um] >= 0.8 * $routed_length } {
      lappend per_length [expr {[dict get $row routed_cap_ff] / $routed_length}]
    }
  }
  set per_length [lsort -real $per_length]
  set median -
  if { [llength $per_length] } {
    set median [format %.4f [lindex $per_length [expr {[llength $per_length] / 2}]]]
  }
  set cap_fit -
  set res_fit -
  if { [llength $fit(cap_ff)] && [llength $fit(res_ohm)] } {
    set cap_fit [format %.4f [lindex $fit(cap_ff) $index]]
    set res_fit [format %.3f [lindex $fit(res_ohm) $index]]
  }
  emit $report [format "%-7s %6d %8s %8s %8.4f %8s %8.3f" $layer [llength $per_length] $median $cap_fit \
    $platform_cap($layer) $res_fit $platform_res($layer)]
}
if { [llength $fit(cap_ff)] } {
  emit $report [format "via     fitted %.4f fF and %.2f ohm per via, platform %.2f ohm" \
    [lindex $fit(cap_ff) end] [lindex $fit(res_ohm) end] $platform_via(Via1)]
}
close $report

# largest growth over the global route
set growth {}
foreach row $rows {
  if { [dict get $row grt_cap_ff] ne "" } {
    lappend growth [list [expr {[dict get $row routed_cap_ff] - [dict get $row grt_cap_ff]}] $row]
  }
}
set report [open $out/table.txt a]
emit $report ""
emit $report "largest growth: net driver fanout hpwl guide routed (um), Metal2-5 share, vias, routed and grt fF, coupling share, SRAM pins, SRAMs spanned, pin box (um)"
foreach entry [lrange [lsort -real -decreasing -index 0 $growth] 0 19] {
  set row [lindex $entry 1]
  set routed_length [expr {max([dict get $row routed_um], 1e-3)}]
  set shares [lmap layer {Metal2 Metal3 Metal4 Metal5} {format %.2f [expr {[dict get $row ${layer}_um] / $routed_length}]}]
  emit $report [format "%s %s %d %.0f %s %.0f %s %d %.0f %.0f %.2f %d %d %s" [dict get $row net] [dict get $row driver] \
    [dict get $row fanout] [dict get $row hpwl_um] [dict get $row guide_um] [dict get $row routed_um] [join $shares /] \
    [dict get $row vias] [dict get $row routed_cap_ff] [dict get $row grt_cap_ff] \
    [expr {[dict get $row routed_coupling_ff] / [dict get $row routed_cap_ff]}] [dict get $row sram_pins] \
    [dict get $row srams_spanned] [dict get $row box_um]]
}
close $report
