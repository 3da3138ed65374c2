# rebuffer chains at placement, after the tree and at global route
# Setup repair can string rebuffer cells one after another on a path, each driving only the next. Stacked
# at one spot they cost little, but legalized apart they became a wire of 60 cells: one such chain on the
# init timer read -0.009 ns before legalization and -2.910 ns after it. With the trees built, repair strung
# 48 of them on a merge-buffer path, which read -2.821 ns after three rounds. The chains are taken out after
# each repair, setup is repaired again without new buffers, and hold again once the trees are built.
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

# parasitics: the estimate_parasitics flag of the stage; setup_margin: that stage's setup margin, the
# flow's SETUP_SLACK_MARGIN by default; repair_hold: 0 at placement, where the clocks are still ideal
proc remove_rebuffer_chains { parasitics {setup_margin ""} {repair_hold 1} } {
  if { $setup_margin eq "" } {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  set chain_cells [rebuffer_chain_cells]
  utl::report "rebuffer chains: [llength $chain_cells] cells drive only another rebuffer cell"
  # remove_buffers with no argument would take out every buffer, so it runs only with names.
  if { [llength $chain_cells] == 0 } {
    return
  }
  remove_buffers {*}$chain_cells
  estimate_parasitics $parasitics
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffering
  if { $repair_hold } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  set chain_cells [rebuffer_chain_cells]
  if { [llength $chain_cells] > 0 } {
    error "rebuffer chains: [llength $chain_cells] cells still drive only another rebuffer cell"
  }
}
