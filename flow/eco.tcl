# corner parasitics
# The extractor rewrites the wire of every net it reads, in its own order and without most of the
# router's patch shapes, and the router can then neither read some wires back (DRT-1010) nor route
# beside the rest without violations. Each extraction therefore runs in a session of its own, on a
# written database, and this script starts that session on itself.
if { [info exists ::env(ECO_EXTRACT_DB)] } {
  read_db $::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X

  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The kit's own maximum and minimum RC decks lie about 17% in resistance, 10% in coupling and 15%
  # in ground capacitance from its nominal deck. The flow's nominal rules are scaled by the same
  # factors for the slow and fast corners. Each adjust_rc scales the extracted values, not the last
  # adjusted ones, and a second extraction in one session does not start from the nominal values.
  set factors {slow {1.17 1.10 1.15} typ {1.0 1.0 1.0} fast {0.83 0.90 0.85}}
  foreach corner $::env(CORNERS) {
    lassign [dict get $factors $corner] resistance coupling ground
    adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
    write_spef $::env(ECO_EXTRACT_SPEF)_$corner.spef
  }
  exit
}

set ::eco_script [file normalize [info script]]

proc read_corner_parasitics { database stem } {
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_EXTRACT_SPEF) $stem
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::eco_script \
    >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT_DB) ::env(ECO_EXTRACT_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc report_figures { when } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::report [format "eco %s %s: setup %.3f ns, tns %.2f ns, hold %.3f ns" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  utl::report [format "eco %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance pins over" \
    $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc elapsed { start } {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# The router stops with DRT-1231 when a pin beside a new cell has lost its access points while its net
# keeps the old wire. Those nets lose their wires too, and the route is run again.
proc route_changed_nets { } {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$arguments } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { [llength $pins] == 0 } {
      error $message
    }
    foreach {match pin} $pins {
      set net [[[ord::get_db_block] findITerm $pin] getNet]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      utl::report "eco: wire of [$net getName] destroyed for $pin"
    }
  }
  error "eco: detailed route still fails after DRT-1231 repairs"
}

set stage_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set step_start [clock seconds]
read_corner_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before
utl::report "eco: extraction before [elapsed $step_start]"
report_figures before

# repair
set step_start [clock seconds]
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The global router tracks only the nets that change once its incremental mode has begun: nets that the
# edits created before it began, and that legalization then left in place, had no route in the first trial.
global_route -start_incremental

# edits ahead of the repairs (flow/eco_edits.tcl)
source [file join [file dirname $::eco_script] eco_edits.tcl]
eco_port_buffers
eco_sram_input_buffers
set domains [eco_register_domains]
if { $::env(ECO_LEAF_TAPS) } {
  eco_leaf_taps $domains
}
if { $::env(ECO_SHIFT_BALANCE) } {
  eco_shift_balance $domains
}
if { $::env(ECO_SRAM_TAPS) } {
  eco_sram_taps $domains
}
report_figures edited

# Registers keep their size. A larger scan flop is wider, legalization moved up to 80 of them by as much
# as 261 um in full rows, and their clock leaf nets were then rerouted over that distance, which made
# hold worse by 0.4 ns at the slow corner in the first trial.
set_dont_use [get_lib_cells {sg13g2_sdf* sg13g2_dfr* sg13g2_dll* sg13g2_lgcp* sg13g2_slgcp*}]

# Clock nets keep their drivers and loads. A dont_touch cell would also stop buffering before its
# data pins (RSZ-3006), so only the nets are held.
set released {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend released $net
  }
}

# The flow's SDC holds every net to 0.75 ns of slew, below the kit's 2.5 ns, so that repair before routing
# keeps gates off long wires. The io pass-through nets run 2 mm on one sg13g2_buf_16 each (runs/io-1) and
# exceed that on purpose; buffering them here put 220 repeaters into the io corridor in the first trial.
# The routed design is held to the kit's and the SRAMs' own limits, as sign-off holds it.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]

set design_arguments [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose]
if { [env_var_equals MATCH_CELL_FOOTPRINT 1] } {
  lappend design_arguments -match_cell_footprint
}
repair_design {*}$design_arguments

set setup_arguments [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_END_PERCENT) \
  -skip_last_gasp -verbose]
if { $::env(ECO_SETUP_ITERATIONS) > 0 } {
  lappend setup_arguments -max_iterations $::env(ECO_SETUP_ITERATIONS)
}
if { [env_var_equals MATCH_CELL_FOOTPRINT 1] } {
  lappend setup_arguments -match_cell_footprint
}
repair_timing {*}$setup_arguments

# Hold repair may not take setup slack, since the command-select loop has none to give.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
utl::report "eco: repair [elapsed $step_start]"

foreach net $released {
  $net setDoNotTouch 0
}

# antenna diodes at the SRAM inputs and gates that the edits and repairs put on new nets
# (flow/macro_diodes.tcl); they are legalized with the other new cells
source [file join [file dirname $::eco_script] macro_diodes.tcl]
protect_macro_pins
global_connect

# legalization of new and resized cells
set step_start [clock seconds]
set locked {}
set moving {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    incr added
    lappend moving $inst [$inst getLocation]
  } elseif { [dict get $cells $name] ne [[$inst getMaster] getName] } {
    incr resized
    lappend moving $inst [$inst getLocation]
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
utl::report "eco: $added cells added, $resized resized, $removed removed"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# A resized cell that found room only far away takes its old size and place again. Registers in full
# rows moved up to 250 um, and the trees' skew grew with them.
set limit [expr {$::env(ECO_MAX_DISPLACEMENT) * [$block getDbUnitsPerMicron]}]
set reverted 0
set farthest 0
foreach {inst location} $moving {
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set name [$inst getName]
  if { $distance > $limit && [dict exists $cells $name] } {
    $inst swapMaster [[ord::get_db] findMaster [dict get $cells $name]]
    $inst setLocation $x $y
    incr reverted
  } elseif { $distance > $farthest } {
    set farthest $distance
  }
}
if { $reverted > 0 } {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::report [format "eco: %d resized cells reverted, others moved at most %.1f um, %s" $reverted \
  [expr {double($farthest) / [$block getDbUnitsPerMicron]}] [elapsed $step_start]]

# routing of changed nets
set step_start [clock seconds]
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
# The incremental route also takes up the nets that cross a gcell the changes have filled, and those
# nets lose their wires too. With -allow_congestion it left that overflow to the detailed router, which
# then stalled at about 3,300 shorts on Metal4 and Metal5.
global_route -end_incremental
set clock_rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL"
       && [dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [net_pins $net] } {
    incr clock_rerouted
  }
}
utl::report "eco: $clock_rerouted clock nets with unchanged pins lost their wires in the incremental global route"
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::report "eco: $changed nets changed, $unrouted without wires after global routing, [elapsed $step_start]"

set step_start [clock seconds]
route_changed_nets
utl::report "eco: detailed route [elapsed $step_start]"

# diodes beside gates near the cumulative antenna limit (flow/antenna_margin.tcl), then the repair of any
# net over it
set step_start [clock seconds]
source [file join [file dirname $::eco_script] antenna_margin.tcl]
set margin_rounds 0
set margin_diodes 0
while { $margin_rounds < $::env(ECO_ANTENNA_MARGIN_ROUNDS) } {
  set made [antenna_margin_repair $::env(ECO_ANTENNA_MARGIN) $::env(ECO_ANTENNA_REACH) \
    $::env(REPORTS_DIR)/5_4_eco_antenna_margin_$margin_rounds.log route_changed_nets]
  incr margin_rounds
  incr margin_diodes $made
  if { $made == 0 } {
    break
  }
}
utl::report "eco: $margin_diodes diodes beside gates within $::env(ECO_ANTENNA_MARGIN)% of a cumulative antenna\
  limit in $margin_rounds rounds, [elapsed $step_start]"

set step_start [clock seconds]
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  route_changed_nets
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
utl::report "eco: $antenna_rounds rounds of antenna repair, [elapsed $step_start]"
set left [llength [antenna_margin_gates $::env(ECO_ANTENNA_MARGIN) $::env(REPORTS_DIR)/5_4_eco_antenna_margin_left.log]]
utl::report "eco: $left gates left within $::env(ECO_ANTENNA_MARGIN)% of a cumulative antenna limit"

set violations [drt::detailed_route_num_drvs]
utl::report "eco: $violations routing violations"
if { $violations > 0 || ![design_is_routed] } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: detailed route ends with $violations violations or unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

set step_start [clock seconds]
read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after
utl::report "eco: extraction after [elapsed $step_start]"
report_figures after
utl::report "eco: stage [elapsed $stage_start]"
