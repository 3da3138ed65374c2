# scan chains by domain and location
# Chains stay inside one clock tree, so shift needs no lockup latch. SCAN_CHAINS gives each domain its share
# of the 16 chains, in proportion to its flops at the first synthesis.
set block [ord::get_db_block]
set chain_count 16
set domains {ctl fab io}
set flops [dict create ctl {} fab {} io {}]

# The domain of a clock net is the pin clock found upstream through buffers and the test mux.
proc clock_domain { net } {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 10 && [llength $nets] > 0} {incr depth} {
    set upstream {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] in {ctl_clk fab_clk io_clk} } {
          lappend found [string range [$bterm getName] 0 end-4]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend upstream [$input getNet]
          }
        }
      }
    }
    set nets $upstream
  }
  return [lsort -unique $found]
}

set domain_of [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  if { $key ne "" && ![dict exists $domain_of $key] } {
    dict set domain_of $key [clock_domain $clock_net]
  }
  set domain [expr {$key eq "" ? "" : [dict get $domain_of $key]}]
  if { [llength $domain] != 1 } {
    utl::error FLW 930 "scan flop [$inst getName] is not clocked from exactly one of ctl_clk, fab_clk and io_clk"
  }
  dict lappend flops $domain $inst
}

set chains_of [dict create {*}$::env(SCAN_CHAINS)]
if { [tcl::mathop::+ {*}[dict values $chains_of]] != $chain_count } {
  utl::error FLW 932 "SCAN_CHAINS gives [dict values $chains_of] chains, not $chain_count in all"
}

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each domain is cut into vertical strips of equal flop count. A chain runs down the left half of its strip
# and back up the right half, so that both of its ends lie near the scan pins on the north edge.
set chains {}
foreach domain $domains {
  set by_x {}
  foreach inst [dict get $flops $domain] {
    lappend by_x [list {*}[flop_center $inst] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [dict get $chains_of $domain]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}] 0]
    set down {}
    set up {}
    foreach member $members {
      if { [lindex $member 0] < $middle } {
        lappend down $member
      } else {
        lappend up $member
      }
    }
    set order {}
    foreach member [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]] {
      lappend order [lindex $member 2]
    }

    # A chain never ends on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while { $last > 0 && [regexp {_stage1|sync_stages\\?\[0\\?\]} [[lindex $order $last] getName]] } {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
  }
}

# stitching
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode [[$block findBTerm test_mode] getNet]
set index 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out gets its own net and follows the chain only in test mode, so it stays 0 in functional mode as
  # the tie-off in the RTL left it. Port buffers between the tie and the pin are removed with the old net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source [$scan_out getNet]
  set port_buffers {}
  while { 1 } {
    set driver ""
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set kind [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    if { [string match sg13g2_buf_* $kind] } {
      lappend port_buffers $driver
      set source [[$driver findITerm A] getNet]
    } elseif { [string match sg13g2_tielo* $kind] } {
      break
    } else {
      utl::error FLW 931 "scan_out\[$index\] is driven by $kind, not by a tie to 0"
    }
  }
  $scan_out disconnect
  foreach buffer $port_buffers {
    set net [[$buffer findITerm X] getNet]
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_net$index"]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate$index"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $out_net
  $gate setLocation {*}[flop_center [lindex $order end]]
  $gate setPlacementStatus PLACED
  incr index
}

foreach inst [$block getInsts] {
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    # a tie whose net lost its port keeps the port's net name, which the netlist
    # writer then shows as a second driver of the port
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
          set used 1
        } else {
          odb::dbNet_destroy $net
        }
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
utl::report "scan chains: ctl [dict get $chains_of ctl], fab [dict get $chains_of fab], io [dict get $chains_of io], lengths $lengths"
