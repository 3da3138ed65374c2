set database $::env(ECO1_DATABASE)
set corner $::env(ECO1_CORNER)
set mode $::env(ECO1_MODE)

# views of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
  slow { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  typ { set cells typ_1p20V_25C; set macro typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$macro.lib
read_db $database
source $::env(FLOW_ROOT)/scripts/signoff_parasitics.tcl
signoff_parasitics $corner $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/keady_dmc_$mode.sdc
set_propagated_clock [all_clocks]

# registers whose next state the ECO changes, and the read data that the new decode reaches
set change_ends [get_pins -of_objects [get_cells {u_ahb_regs.count_corrected* u_ahb_regs.count_uncorrectable*
  u_ahb_regs.ahb_hrdata*}] -filter "name == D"]

proc worst { delay ends } {
  if { $ends eq "" } {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ends -path_delay $delay -sort_by_slack -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    puts "FAIL: no timed $delay path in $::mode at $::corner"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach delay {max min} label {setup hold} {
  lassign [worst $delay ""] slack start end
  puts [format "eco1 timing %s %s %-4s %-5s worst %7.3f ns, %s to %s" $::env(ECO1_LABEL) $mode $corner $label \
    $slack $start $end]
  lassign [worst $delay $change_ends] slack start end
  puts [format "eco1 timing %s %s %-4s %-5s change %7.3f ns, %s to %s" $::env(ECO1_LABEL) $mode $corner $label \
    $slack $start $end]
}
