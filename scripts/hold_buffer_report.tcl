set database build/flow/results/ihp-sg13g2/keady_dmc/base/6_final.odb
if { [info exists ::env(FLOW_DATABASE)] } {
  set database $::env(FLOW_DATABASE)
}
set mode $::env(HOLD_MODE)

# The specification's share of standard-cell area for hold buffers.
set area_limit 8.0

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $database

# parasitics and constraints, as sign-off reads them
set block [ord::get_db_block]
source scripts/signoff_parasitics.tcl
if { ![is_routed] } {
  puts "FAIL: $database is not routed, and the budget is judged on the routed design"
  exit 1
}
signoff_parasitics fast $database
set ::clock_tree_built 1
read_sdc constraints/keady_dmc_$mode.sdc
set_propagated_clock [all_clocks]

# cell areas
# The repair tool names every hold buffer it inserts hold<N>. Fill, taps and macros are not standard-cell area.
set cell_area 0.0
set hold_buffers {}
set faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] } {
    if { ![regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
      puts "FAIL: [$inst getName] is a [$master getName], not a buffer or delay cell"
      incr faults
    }
    lappend hold_buffers [list $inst $area]
  }
}
if { $cell_area == 0.0 } {
  puts "FAIL: no standard cell in $database"
  exit 1
}

# clock pair of each buffer
# Each buffer is charged to the launch and capture clocks of the shortest path through it in this mode.
set pairs [dict create]
set hold_area 0.0
foreach entry $hold_buffers {
  lassign $entry inst area
  set hold_area [expr {$hold_area + $area}]
  set output [get_pins [$inst getName]/X]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  set pair "none"
  if { [llength $paths] > 0 } {
    set path [lindex $paths 0]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set pair [format "%s -> %s" [expr {$launch eq "" ? "port" : [get_name $launch]}] \
      [expr {$capture eq "" ? "port" : [get_name $capture]}]]
  }
  if { ![dict exists $pairs $pair] } {
    dict set pairs $pair 0.0
  }
  dict set pairs $pair [expr {[dict get $pairs $pair] + $area}]
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-6s %d hold buffers, %.0f of %.0f um2 of standard cells, %.2f%%" $mode [llength $hold_buffers] \
  $hold_area $cell_area $share]
foreach pair [lsort [dict keys $pairs]] {
  set area [dict get $pairs $pair]
  puts [format "%-6s %-24s %9.0f um2  %5.2f%%" $mode $pair $area [expr {100.0 * $area / $cell_area}]]
}
if { $share >= $area_limit } {
  puts [format "FAIL: hold buffers take %.2f%% of standard-cell area, the limit is %.0f%%" $share $area_limit]
  incr faults
}

if { $faults > 0 } {
  puts "hold_buffer_report: $faults faults in $database ($mode)"
  exit 1
}
puts "hold_buffer_report: pass ($mode)"
