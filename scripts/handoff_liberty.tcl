set dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $dir/keady_dmc_${mode}_$corner.lib

# One corner is loaded in each session. With several, every model gets the slow corner's clock to output,
# which hides hold misses at the chip.
foreach library [dict get $::env(HANDOFF_CORNER_LIBS) $corner] {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $dir/keady_dmc_$corner.spef
read_sdc $dir/keady_dmc_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name keady_dmc_${mode}_$corner -cell_name keady_dmc $output

# supply pins
# The model lists VDD and VSS as signal inputs. They become supply pins at the library's voltage, as in
# the kit's SRAM views, so that the chip does not take them for unconnected inputs.
set channel [open $output]
set text [read $channel]
close $channel
if { ![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  puts "FAIL: $output has no nominal voltage"
  exit 1
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set supply [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "    pg_pin(\"$name\") \{\n      pg_type : $supply;\n      voltage_name : $name;\n    \}\n"
  if { [string first $pin $text] < 0 } {
    puts "FAIL: $output has no signal pin $name to turn into a supply pin"
    exit 1
  }
  set text [string map [list $pin $pg_pin] $text]
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
set anchor "\n  nom_process"
if { [string first $anchor $text] < 0 } {
  puts "FAIL: $output has no nominal process to put the voltage maps ahead of"
  exit 1
}
set text [string map [list $anchor "\n$maps$anchor"] $text]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "liberty [file tail $output]: written from keady_dmc_$corner.spef and keady_dmc_$mode.sdc"
