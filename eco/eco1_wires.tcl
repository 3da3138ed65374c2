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
          error "eco1: [$net getName] has [lindex $tokens [expr {$index + 1}]] in its wiring"
        }
        if { $token eq "+" } {
          continue
        }
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if { $layer eq "NULL" } {
          error "eco1: [$net getName] names an unknown layer"
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
      }
      ( {
        set point [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]]
        if { [lindex $tokens [expr {$index + 3}]] ne ")" } {
          error "eco1: [$net getName] has a point with an extension"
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
            error "eco1: [$net getName] has $token in its wiring"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

# The items of a net's DEF wiring: a segment, a via or a patch each, with the layer and points of each.
proc wiring_items { entry } {
  set start [string first "+ ROUTED" $entry]
  set head [string range $entry 0 [expr {$start - 1}]]
  set routing [string range $entry [expr {$start + 8}] end]
  set routing [string map {";" ""} $routing]
  set tech [[ord::get_db] getTech]
  set items {}
  foreach text [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    set text [string trim $text]
    if { $text eq "" } {
      continue
    }
    set tokens [regexp -all -inline {\S+} [string map {"(" " ( " ")" " ) "} $text]]
    set layer [lindex $tokens 0]
    set points {}
    set via ""
    set patch 0
    set rect {}
    set x ""
    set y ""
    for { set index 1 } { $index < [llength $tokens] } { incr index } {
      set token [lindex $tokens $index]
      if { $token eq "(" } {
        if { [lindex $tokens [expr {$index - 1}]] eq "RECT" } {
          set rect [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
          incr index 5
          continue
        }
        if { [lindex $tokens [expr {$index + 1}]] ne "*" } {
          set x [lindex $tokens [expr {$index + 1}]]
        }
        if { [lindex $tokens [expr {$index + 2}]] ne "*" } {
          set y [lindex $tokens [expr {$index + 2}]]
        }
        lappend points [list $x $y]
        incr index 3
        if { [lindex $tokens $index] ne ")" } {
          incr index
        }
        if { [lindex $tokens $index] ne ")" } {
          error "eco1: a point of the wiring cannot be read"
        }
      } elseif { $token eq "RECT" } {
        set patch 1
      } else {
        set via [$tech findVia $token]
        if { $via eq "NULL" } {
          error "eco1: via $token of the wiring is not a technology via"
        }
      }
    }
    set contacts {}
    foreach point $points {
      lappend contacts [concat $layer $point]
    }
    if { $via ne "" } {
      lappend contacts [concat [[$via getTopLayer] getName] [lindex $points end]]
    }
    lappend items [dict create text $text layer $layer points $points contacts $contacts patch $patch rect $rect]
  }
  return [list $head $items]
}

# A net that only lost loads keeps its wiring up to its remaining pins. The wiring becomes a graph of points
# on layers, with segments split where other items join them, and every segment or via that has an end
# joined to nothing else, off the remaining pins, is taken away until none is left. Patches stay with the
# items at their point.
proc prune_wiring { entry pins } {
  lassign [wiring_items $entry] head items
  set edges {}
  set patches {}
  foreach item $items {
    set points [dict get $item points]
    set layer [dict get $item layer]
    if { [dict get $item patch] } {
      lappend patches [list [concat $layer [lindex $points 0]] [dict get $item text]]
      continue
    }
    for { set index 1 } { $index < [llength $points] } { incr index } {
      lappend edges [list segment [concat $layer [lindex $points [expr {$index - 1}]]] \
        [concat $layer [lindex $points $index]]]
    }
    set contacts [dict get $item contacts]
    if { [llength $contacts] > [llength $points] } {
      set via_name [lindex [regexp -all -inline {\S+} [dict get $item text]] end]
      lappend edges [list via [lindex $contacts end-1] [lindex $contacts end] $via_name]
    }
  }

  # split segments where another edge ends inside them
  set nodes {}
  foreach edge $edges {
    lappend nodes [lindex $edge 1] [lindex $edge 2]
  }
  set nodes [lsort -unique $nodes]
  set split {}
  foreach edge $edges {
    if { [lindex $edge 0] ne "segment" } {
      lappend split $edge
      continue
    }
    lassign [lindex $edge 1] layer x0 y0
    lassign [lindex $edge 2] - x1 y1
    set inside {}
    foreach node $nodes {
      lassign $node node_layer x y
      if { $node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1)
           && $y <= max($y0, $y1) && $node ne [lindex $edge 1] && $node ne [lindex $edge 2] } {
        lappend inside [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set previous [lindex $edge 1]
    foreach entry_point [lsort -integer -index 0 $inside] {
      lappend split [list segment $previous [lindex $entry_point 1]]
      set previous [lindex $entry_point 1]
    }
    lappend split [list segment $previous [lindex $edge 2]]
  }

  # terminals and degrees
  set terminal [dict create]
  foreach node $nodes {
    lassign $node layer x y
    foreach box $pins {
      lassign $box x0 y0 x1 y1
      if { $layer eq "Metal1" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        dict set terminal $node 1
      }
    }
  }
  set degree [dict create]
  foreach edge $split {
    dict incr degree [lindex $edge 1]
    dict incr degree [lindex $edge 2]
  }
  set kept [lrepeat [llength $split] 1]
  set changed 1
  while { $changed } {
    set changed 0
    for { set index 0 } { $index < [llength $split] } { incr index } {
      if { ![lindex $kept $index] } {
        continue
      }
      set edge [lindex $split $index]
      foreach node [lrange $edge 1 2] {
        if { [dict get $degree $node] <= 1 && ![dict exists $terminal $node] } {
          lset kept $index 0
          dict incr degree [lindex $edge 1] -1
          dict incr degree [lindex $edge 2] -1
          set changed 1
          break
        }
      }
    }
  }

  set lines {}
  set live [dict create]
  for { set index 0 } { $index < [llength $split] } { incr index } {
    if { ![lindex $kept $index] } {
      continue
    }
    set edge [lindex $split $index]
    lassign [lindex $edge 1] layer x0 y0
    lassign [lindex $edge 2] top x1 y1
    dict set live [lindex $edge 1] 1
    dict set live [lindex $edge 2] 1
    if { [lindex $edge 0] eq "segment" } {
      if { $x0 == $x1 && $y0 == $y1 } {
        continue
      }
      lappend lines "$layer ( $x0 $y0 ) ( $x1 $y1 )"
    } else {
      lappend lines "$layer ( $x0 $y0 ) [lindex $edge 3]"
    }
  }
  foreach patch $patches {
    if { [dict exists $live [lindex $patch 0]] } {
      lappend lines [lindex $patch 1]
    }
  }
  if { [llength $lines] == 0 } {
    error "eco1: nothing of the wiring is left"
  }
  set removed [expr {[llength $split] - [tcl::mathop::+ {*}$kept]}]
  return [list "[string trimright $head]\n      + ROUTED [join $lines "\n      NEW "] ;\n" $removed]
}

# boxes of the pins that a net connects now
proc net_pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether Metal1 or Metal2 of the wiring lies over a pin that another net must reach. A wire is taken as
# 0.2 um wide and a via's landing as 0.3 um across, each with 0.21 um of spacing around it.
proc wiring_covers_pins { entry pins } {
  lassign [wiring_items $entry] head items
  foreach item $items {
    if { [dict get $item patch] } {
      continue
    }
    set layer [dict get $item layer]
    set points [dict get $item points]
    set rects {}
    if { $layer in {Metal1 Metal2} } {
      for { set index 1 } { $index < [llength $points] } { incr index } {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        lappend rects [list [expr {min($x0, $x1) - 310}] [expr {min($y0, $y1) - 310}] \
          [expr {max($x0, $x1) + 310}] [expr {max($y0, $y1) + 310}]]
      }
    }
    if { [llength [dict get $item contacts]] > [llength $points] && $layer in {Metal1 Metal2} } {
      lassign [lindex $points end] x y
      lappend rects [list [expr {$x - 360}] [expr {$y - 360}] [expr {$x + 360}] [expr {$y + 360}]]
    }
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      foreach box $pins {
        lassign $box x0 y0 x1 y1
        if { $rx1 > $x0 && $rx0 < $x1 && $ry1 > $y0 && $ry0 < $y1 } {
          return 1
        }
      }
    }
  }
  return 0
}
