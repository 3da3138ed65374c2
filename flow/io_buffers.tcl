# io pass-through drivers
# Generic repair cut the io pass-through nets with repeaters wherever their Steiner trees ran, often over
# the SRAM rows, and legalization then split them to both sides of the macros, which overflowed global
# routing there. Repeaters every 600 um in the corridor overflowed it too, since each net then had to come
# down to the cells there. Each net is driven instead by one sg13g2_buf_16 (the input port buffer, or a
# buffer beside the register), which holds 2.7 mm of wire within the kit's slew limit, and the nets and
# drivers are kept out of every later repair. Their slack is over 2 ns.
set ::io_block [ord::get_db_block]
set ::io_repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::io_repeater_count 0
set ::io_kept {}
set input_master [[ord::get_db] findMaster sg13g2_buf_16]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set io_nets 0
set io_removed 0

proc io_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a repeater in front of one load, which moves to the repeater's own net
proc io_repeater { load location } {
  set net [$load getNet]
  set name "io_repeater_$::io_repeater_count"
  incr ::io_repeater_count
  set inst [odb::dbInst_create $::io_block $::io_repeater_master $name]
  set output [odb::dbNet_create $::io_block "${name}_net"]
  $load disconnect
  $load connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set core [$::io_block getCoreArea]
  set x [expr {max([$core xMin], min([lindex $location 0], [$core xMax] - [$::io_repeater_master getWidth]))}]
  $inst setLocation $x [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend ::io_kept $inst $output
  return [$inst findITerm A]
}

foreach bterm [$::io_block getBTerms] {
  if { ![string match io_to_l2_* [$bterm getName]] && ![string match l2_to_io_* [$bterm getName]] } {
    continue
  }
  set port_iterms [[$bterm getNet] getITerms]
  if { [llength $port_iterms] != 1 } {
    utl::error FLW 946 "io port [$bterm getName] has [llength $port_iterms] cells on its net, not one port buffer"
  }
  set port_buffer [[lindex $port_iterms 0] getInst]
  if { ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
    utl::error FLW 947 "io port [$bterm getName] drives [$port_buffer getName], not a port buffer"
  }
  $port_buffer swapMaster [expr {[$bterm getIoType] eq "INPUT" ? $input_master : $output_master}]
  lappend ::io_kept $port_buffer

  # the register on the other side of the port buffer, past the buffers that placement added
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set inner [[$port_buffer findITerm [expr {$input ? "X" : "A"}]] getNet]
  set removed {}
  while { 1 } {
    set register_pin NULL
    set next NULL
    foreach iterm [$inner getITerms] {
      set inst [$iterm getInst]
      if { $inst eq $port_buffer || [lsearch -exact $removed $inst] >= 0 } {
        continue
      }
      if { [string match u_io_pass.* [$inst getName]] && [$iterm isInputSignal] == $input } {
        set register_pin $iterm
      } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal] == $input } {
        set next $inst
      }
    }
    if { $register_pin ne "NULL" || $next eq "NULL" } {
      break
    }
    lappend removed $next
    set inner [[$next findITerm [expr {$input ? "X" : "A"}]] getNet]
  }
  if { $register_pin eq "NULL" } {
    utl::error FLW 948 "io port [$bterm getName] reaches no io register through buffers"
  }
  if { [llength $removed] > 0 } {
    if { $input } {
      set register_net [[$port_buffer findITerm X] getNet]
      $register_pin disconnect
      $register_pin connect $register_net
    } else {
      set port_pin [$port_buffer findITerm A]
      $port_pin disconnect
      $port_pin connect [$register_pin getNet]
    }
    set old_nets [lmap inst $removed { [$inst findITerm [expr {$input ? "X" : "A"}]] getNet }]
    foreach inst $removed {
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  incr io_removed [llength $removed]

  # The register's output also feeds the next scan flop, so a driver beside it takes the far load.
  if { $input } {
    lappend ::io_kept [[$port_buffer findITerm X] getNet]
  } else {
    io_repeater [$port_buffer findITerm A] [io_center $register_pin]
  }
  incr io_nets
}
global_connect

# dont_touch only once every net is done, since odb refuses to reconnect a dont_touch cell
foreach object $::io_kept {
  $object setDoNotTouch 1
}
utl::report "io pass-through: $io_removed placement buffers removed, $io_nets nets driven by sg13g2_buf_16, $::io_repeater_count of them beside the registers"
