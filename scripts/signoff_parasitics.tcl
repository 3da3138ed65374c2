# extraction session
# The extractor rewrites the wire of every net that it reads, so it runs in a session of its own on a
# written database, and the caller's database is left as it was. This file starts that session on itself.
if { [info exists ::env(EXTRACT_DATABASE)] } {
  read_db $::env(EXTRACT_DATABASE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $::env(EXTRACT_SCALE) -gndc_factor $::env(EXTRACT_SCALE)
  write_spef $::env(EXTRACT_SPEF)
  exit
}

set ::signoff_parasitics_script [file normalize [info script]]

proc is_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# The rules have one model. Sign-off takes maximum RC at the slow corner and minimum RC at the fast one as
# all capacitance, coupling included, 12% above and below it, and keeps the rules' resistance at every corner.
proc signoff_parasitics { corner {database ""} } {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  if { ![dict exists $scales $corner] } {
    puts "FAIL: no sign-off parasitics for corner $corner"
    exit 1
  }

  # without a database file, the session's own database is written out
  set written ""
  if { $database eq "" } {
    close [file tempfile written .odb]
    write_db $written
    set database $written
  }

  close [file tempfile spef .spef]
  set openroad openroad
  if { [info exists ::env(OPENROAD_EXE)] } {
    set openroad $::env(OPENROAD_EXE)
  }
  set failed [catch {
    exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef EXTRACT_SCALE=[dict get $scales $corner] \
      $openroad -no_init -no_splash -threads 1 -exit $::signoff_parasitics_script >@ stdout 2>@ stderr
  } message]
  if { $written ne "" } {
    file delete $written
  }
  if { $failed || [file size $spef] == 0 } {
    file delete $spef
    puts "FAIL: extraction of $database at $corner wrote no parasitics"
    exit 1
  }
  set failed [catch { read_spef $spef } message]
  file delete $spef
  if { $failed } {
    puts "FAIL: the parasitics of $database at $corner could not be read: $message"
    exit 1
  }

  # annotation
  # A driven net without parasitics would be timed as if it had no wire.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { [regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2 } {
    puts "FAIL: the parasitic annotation report could not be read"
    exit 1
  }
  set block [ord::get_db_block]
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif { [$block findBTerm $name] ne "NULL" } {
      set net [[$block findBTerm $name] getNet]
    } else {
      puts "FAIL: unannotated driver $name is not a pin or port"
      exit 1
    }
    if { $net eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if { $loads > 0 } {
      puts "FAIL: the net of $name has loads but no parasitics at $corner"
      exit 1
    }
  }
}
