# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. Repeaters pay
# off only every 1.5 mm of wire here, and buffers every 100 um made the ctl tree 16 levels deep and 3.6 ns
# long, so tree buffers stand 500 um apart. CTS_ARGS replaces the separate CTS settings.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 60 -distance_between_buffers 500 -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_repair.tcl

# repair after the tree
# Setup repair covers every failing endpoint. Slew and capacitance are repaired with margins of a fifth,
# since the routed wires still come out above the estimates on some nets.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_LAST_GASP = 1

# global route
# Placement parasitics understated the routed wires: the first routed design had a 3 ns slew on a gate that
# drove 200 fF, a 2.5 ns setup miss in fab_clk and hold misses at every corner. Slew, capacitance, setup
# and hold are therefore repaired again on the global route's parasitics. The first route may end with
# overflow, so that its congestion report is written in full. The incremental routes after it still stop
# on overflow, so the stage fails while any is left.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_repair.tcl

# detailed route and fill
# The router's rounds are capped, so that a run that does not converge ends with its violations reported.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
