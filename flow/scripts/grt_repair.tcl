# After global routing: repair on the global routes
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), so that hold
# repair here can use the delay cells. Design repair comes first: one BUFx2
# put in by hold repair came to drive the address bit of seven SRAMs, with a
# 434 ps edge against a limit of 320.

source $::env(FLOW_SCRIPTS)/hold_repair.tcl

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
