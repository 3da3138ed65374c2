set dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $dir/keady_dmc_$mode.sdc

if { ![file exists $sdc] || [file size $sdc] == 0 } {
  puts "FAIL: keady_dmc_$mode.sdc is missing or empty"
  exit 1
}
set channel [open $sdc]
set text [read $channel]
close $channel

# The chip reads the file without sign-off's helper, and drivers and loads are its own.
set faults 0
foreach word {source at_mean_arrival set_driving_cell set_load} {
  if { [regexp -line "^\[^#\]*\\m$word\\M" $text] } {
    puts "FAIL: keady_dmc_$mode.sdc still uses $word"
    incr faults
  }
}

foreach library [dict get $::env(HANDOFF_CORNER_LIBS) slow] {
  read_liberty $library
}
if { [catch { read_verilog $dir/keady_dmc.v; link_design keady_dmc } message] } {
  puts "FAIL: keady_dmc.v does not link, so keady_dmc_$mode.sdc has nothing to be read on: $message"
  exit 1
}

# Every warning counts, because a name that matches nothing only warns.
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
if { $status } {
  puts "FAIL: keady_dmc_$mode.sdc does not read: $message"
  incr faults
}
foreach line [split [string trim $report] \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    puts "FAIL: keady_dmc_$mode.sdc: $line"
    incr faults
  }
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [expr {[get_property $clock period]}] ns"
}
if { [llength $clocks] == 0 } {
  puts "FAIL: keady_dmc_$mode.sdc creates no clock"
  incr faults
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts [format "sdc     %-25s %5.1f kB  clocks %s, reference registers %d" keady_dmc_$mode.sdc \
  [expr {[file size $sdc] / 1e3}] [join $clocks {, }] [llength $references]]

if { $faults > 0 } {
  puts "handoff_read_sdc: $faults faults ($mode)"
  exit 1
}
puts "handoff_read_sdc: pass ($mode)"
