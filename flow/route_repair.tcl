# last repair on global-route parasitics
# The flow's repair at global route ends with a legalization that can move cells far from where they were
# repaired, as it did after the tree, so setup and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas with margin
# Three rounds of repair after detailed routing left four nets over the Metal3 ratio, since the detailed
# routes run longer than the global ones. The global route is repaired again with a margin of 30%.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
