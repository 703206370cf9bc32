# Packer timing repair after global routing

# Repair setup and hold on the global routes, then route the changed nets
# again. The flow's own repair step, which also repairs slew here, spent over
# 90 minutes on 340 nets of the top, each insertion legalized on its own, so
# it is skipped. Slew was repaired to 270 ps after placement and the tree,
# 50 ps under sign-off's limit, to leave room for the routed wires.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing_helper -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report what detailed routing starts from
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
