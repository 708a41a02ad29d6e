# After global routing: slew and capacitance behind the hold repair

# Hold repair on the global routes puts small buffers in front of heavy
# nets, and the stage runs no design repair after it. One BUFx2 came to
# drive the address bit of seven SRAMs, with a 434 ps edge against a limit
# of 320.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
