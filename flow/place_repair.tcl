# setup repair at placement
# Clocks are still ideal, so only setup is repaired here. Hold waits for the clock trees.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# rebuffer chains (flow/rebuffer_chains.tcl), repaired again at the placement margin, setup only
source $::env(FLOW_ROOT)/flow/rebuffer_chains.tcl
remove_rebuffer_chains -placement 0.05 0

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
