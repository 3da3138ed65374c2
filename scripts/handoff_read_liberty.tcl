set dir $::env(HANDOFF_DIR)
set corner_libs $::env(HANDOFF_CORNER_LIBS)
set faults 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::faults
}

proc nominal { file } {
  set channel [open $file]
  set head [read $channel 65536]
  close $channel
  set values {}
  foreach key {voltage temperature} {
    if { ![regexp "\n\\s*nom_$key\\s*:\\s*(-?\[0-9.\]+)\\s*;" $head -> value] } {
      return {}
    }
    lappend values [expr {double($value)}]
  }
  return $values
}

# ports of the netlist
foreach library [dict get $corner_libs typ] {
  read_liberty $library
}
if { [catch { read_verilog $dir/keady_dmc.v; link_design keady_dmc } message] } {
  puts "FAIL: keady_dmc.v does not link, so the models have nothing to be compared with: $message"
  exit 1
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set name keady_dmc_${mode}_$corner
    set file $dir/$name.lib
    if { ![file exists $file] || [file size $file] == 0 } {
      fail "$name.lib is missing or empty"
      continue
    }
    if { [catch { read_liberty $file } message] } {
      fail "$name.lib does not read: $message"
      continue
    }
    set library [sta::find_liberty $name]
    if { $library eq "NULL" || [set cell [$library find_liberty_cell keady_dmc]] eq "NULL" } {
      fail "$name.lib has no library $name with a cell keady_dmc"
      continue
    }

    # pins against the netlist
    set signals {}
    set supplies {}
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { [$port is_pwr_gnd] } {
        lappend supplies [$port name]
      } elseif { [$port is_bus] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
          lappend signals [[$members next] name]
        }
        $members finish
      } else {
        lappend signals [$port name]
      }
    }
    $iterator finish
    set signals [lsort $signals]
    if { $signals ne $ports } {
      set missing 0
      foreach port $ports {
        incr missing [expr {[lsearch -exact -sorted $signals $port] < 0}]
      }
      set extra 0
      foreach port $signals {
        incr extra [expr {[lsearch -exact -sorted $ports $port] < 0}]
      }
      fail "$name.lib lacks $missing of the netlist's ports and has $extra that it does not have"
    }
    if { [lsort $supplies] ne {VDD VSS} } {
      fail "$name.lib has the supply pins {$supplies} instead of VDD and VSS"
    }

    # arcs
    set roles [dict create setup 0 hold 0 {Reg Clk to Q} 0]
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
      incr arcs
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if { [dict get $roles $role] == 0 } {
        fail "$name.lib has no $role arc"
      }
    }

    # corner
    set kit [nominal [lindex [dict get $corner_libs $corner] 0]]
    set own [nominal $file]
    if { $own ne $kit } {
      fail "$name.lib is at {$own} (V, C), and the kit's $corner corner is at {$kit}"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)} $text]
    set delays [lmap {match delay} $delays { set delay }]
    set mean 0.0
    if { [llength $delays] > 0 } {
      set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    dict set clock_to_output $mode $corner $mean

    puts [format "liberty %-25s %5.2f MB  %4d pins  %4d arcs (%d setup, %d hold, %d clock to output)  %.2f V %.0f C" \
      $name.lib [expr {[file size $file] / 1e6}] [llength $signals] $arcs [dict get $roles setup] \
      [dict get $roles hold] [dict get $roles {Reg Clk to Q}] {*}$own]
  }
}

# Every corner in one session would give each model the slow corner's clock to output.
foreach mode {func shift} {
  if { ![info exists clock_to_output] || ![dict exists $clock_to_output $mode] || [dict size [dict get $clock_to_output $mode]] != 3 } {
    continue
  }
  set means [dict get $clock_to_output $mode]
  puts [format "liberty %-5s clock to output at the least load, mean: slow %.3f, typ %.3f, fast %.3f ns" $mode \
    [dict get $means slow] [dict get $means typ] [dict get $means fast]]
  if { !([dict get $means slow] > [dict get $means typ] && [dict get $means typ] > [dict get $means fast]) } {
    fail "the $mode models' clock to output does not fall from the slow to the fast corner"
  }
}

if { $faults > 0 } {
  puts "handoff_read_liberty: $faults faults"
  exit 1
}
puts "handoff_read_liberty: pass"
