set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set spef $dir/keady_dmc_$corner.spef
set netlist $dir/keady_dmc.v

foreach file [list $netlist $spef] {
  if { ![file exists $file] || [file size $file] == 0 } {
    puts "FAIL: [file tail $file] is missing or empty"
    exit 1
  }
}
foreach library [dict get $::env(HANDOFF_CORNER_LIBS) $corner] {
  read_liberty $library
}
if { [catch { read_verilog $netlist; link_design keady_dmc } message] } {
  puts "FAIL: keady_dmc.v does not link against the kit's $corner Liberty: $message"
  exit 1
}
set instances [llength [get_cells *]]
set nets [llength [get_nets *]]
set ports [llength [get_ports *]]
if { $corner eq "typ" } {
  puts [format "netlist %-25s %5.2f MB  %d instances, %d nets, %d ports" keady_dmc.v \
    [expr {[file size $netlist] / 1e6}] $instances $nets $ports]
}

if { [catch { read_spef $spef } message] } {
  puts "FAIL: keady_dmc_$corner.spef does not read: $message"
  exit 1
}

# annotation
# A driver may stay unannotated only where nothing loads it: an unread input, an unused SRAM output or a
# clock tree's dummy load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
  puts "FAIL: the annotation report of keady_dmc_$corner.spef has no counts"
  exit 1
}
set loaded 0
foreach line [split $report \n] {
  if { ![regexp {^ (\S+)$} $line -> driver] } {
    continue
  }
  if { [string first / $driver] >= 0 } {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } else {
    set net [get_nets -quiet $driver]
  }
  if { $net in {"" NULL} } {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { $loads > 0 } {
    incr loaded
    if { $loaded <= 5 } {
      puts "FAIL: $driver drives $loads loads with no parasitics in keady_dmc_$corner.spef"
    }
  }
}
if { $loaded > 5 } {
  puts "FAIL: [expr {$loaded - 5}] more loaded drivers have no parasitics"
}
if { $partial > 0 } {
  puts "FAIL: keady_dmc_$corner.spef covers $partial nets only in part"
}

set channel [open $spef]
set text [read $channel]
close $channel
set annotated [regexp -all -line {^\*D_NET } $text]
set unit ?
regexp -line {^\*C_UNIT (\S+) PF} $text -> unit
puts [format "spef    %-25s %5.2f MB  %d nets annotated, %d drivers without parasitics (%d of them loaded), C_UNIT %s pF" \
  keady_dmc_$corner.spef [expr {[file size $spef] / 1e6}] $annotated $unannotated $loaded $unit]

if { $loaded > 0 || $partial > 0 || $annotated == 0 } {
  puts "handoff_read_spef: keady_dmc_$corner.spef fails"
  exit 1
}
puts "handoff_read_spef: pass ($corner)"
