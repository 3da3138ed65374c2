# rebuffer chains after the tree and at global route
# Setup repair with the trees built strung 48 rebuffer cells one after another on a merge-buffer path, each
# driving only the next, and the path read -2.821 ns after three rounds. The chains are taken out after
# each repair, setup is repaired again without new buffers, and hold again.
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

proc remove_rebuffer_chains { parasitics } {
  set chain_cells [rebuffer_chain_cells]
  utl::report "rebuffer chains: [llength $chain_cells] cells drive only another rebuffer cell"
  # remove_buffers with no argument would take out every buffer, so it runs only with names.
  if { [llength $chain_cells] == 0 } {
    return
  }
  remove_buffers {*}$chain_cells
  estimate_parasitics $parasitics
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set chain_cells [rebuffer_chain_cells]
  if { [llength $chain_cells] > 0 } {
    error "rebuffer chains: [llength $chain_cells] cells still drive only another rebuffer cell"
  }
}
