proc is_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# The extractor keeps its result in the database, and the timer sees it only through a SPEF. Without it
# every wire would count as zero, so a driven net without parasitics fails the calling report.
proc extract_routed { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] > 0 } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [llength [get_ports -quiet $name]] > 0 } {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL: unannotated driver $name is not a pin or port"
      exit 1
    }
    if { [llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      puts "FAIL: the net of $name has loads but no parasitics"
      exit 1
    }
  }
}
