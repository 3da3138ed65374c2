# wiring of the ECO's nets, from the scratch session's DEF
set names [open $::env(ECO1_NETS)]
set changed [split [string trim [read $names]] "\n"]
close $names

proc net_entries { path } {
  set entries [dict create]
  set file [open $path]
  set inside 0
  set entry ""
  while { [gets $file line] >= 0 } {
    if { !$inside } {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    append entry $line "\n"
    if { [string match "*;" [string trimright $line]] } {
      regexp {^\s*-\s+(\S+)} $entry -> name
      dict set entries $name $entry
      set entry ""
    }
  }
  close $file
  return $entries
}

# DEF wiring of one net into its database wire: paths of points with vias and patches, as the router writes them
proc encode_wire { net entry } {
  set routing [string range $entry [string first "+ ROUTED" $entry] end]
  set routing [string map {"(" " ( " ")" " ) " ";" " "} $routing]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  for { set index 0 } { $index < $count } { incr index } {
    set token [lindex $tokens $index]
    switch -- $token {
      + - ROUTED - NEW {
        if { $token eq "+" && [lindex $tokens [expr {$index + 1}]] ne "ROUTED" } {
          error "eco1 finish: [$net getName] has [lindex $tokens [expr {$index + 1}]] in its wiring"
        }
        if { $token eq "+" } {
          continue
        }
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if { $layer eq "NULL" } {
          error "eco1 finish: [$net getName] names an unknown layer"
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
      }
      ( {
        set point [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]]
        if { [lindex $tokens [expr {$index + 3}]] ne ")" } {
          error "eco1 finish: [$net getName] has a point with an extension"
        }
        incr index 3
        if { [lindex $point 0] ne "*" } {
          set x [lindex $point 0]
        }
        if { [lindex $point 1] ne "*" } {
          set y [lindex $point 1]
        }
        $encoder addPoint $x $y
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        incr index 6
        $encoder addRect $x1 $y1 $x2 $y2
      }
      default {
        set via [$tech findVia $token]
        if { $via ne "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [[ord::get_db_block] findVia $token]
          if { $via eq "NULL" } {
            error "eco1 finish: [$net getName] has $token in its wiring"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

set routed [net_entries $::env(ECO1_ROUTED_DEF)]
read_db $::env(ECO1_PATCHED_ODB)
set block [ord::get_db_block]
foreach name $changed {
  if { ![dict exists $routed $name] } {
    error "eco1 finish: net $name is missing from the routed DEF"
  }
  set entry [dict get $routed $name]
  if { ![string match "*+ ROUTED*" $entry] } {
    error "eco1 finish: net $name has no wiring in the routed DEF"
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    error "eco1 finish: net $name still has its old wire"
  }
  encode_wire $net $entry
}
utl::report "eco1 finish: [llength $changed] nets wired"
write_db $::env(ECO1_FINAL_ODB)
