# setup repair at placement
# Clocks are still ideal, so only setup is repaired here. Hold waits for the clock trees.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# rebuffer chains
# Setup repair can string rebuffer cells one after another on a path, each driving only the next. Stacked
# at one spot they cost little, but legalized apart they became a wire of 60 cells: one such chain on the
# init timer read -0.009 ns before legalization and -2.910 ns after it. The chains are taken out and the
# repair run again without new buffers.
proc rebuffer_chain_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads [[$load getInst] getName]
        }
      }
      if { [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] } {
        lappend cells [$inst getName]
      }
    }
  }
  return $cells
}
set chain_cells [rebuffer_chain_cells]
utl::report "rebuffer chains: [llength $chain_cells] cells drive only another rebuffer cell"
# remove_buffers with no argument would take out every buffer, so it runs only with names.
if { [llength $chain_cells] > 0 } {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffering
  set chain_cells [rebuffer_chain_cells]
  if { [llength $chain_cells] > 0 } {
    error "rebuffer chains: [llength $chain_cells] cells still drive only another rebuffer cell"
  }
}

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
