# Timing and clock tree of a stage between the clock tree and detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set stage [file rootname $::env(STAGE_ODB)]
set parasitics $::env(STAGE_PARASITICS)
if { $parasitics == "placement" } {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -$parasitics

# Path groups by interface
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name through -from [all_inputs] -to [all_outputs]

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set stream [open $report w]
set setup [worst_slack -max -corner slow]
set setup_total [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
puts $stream [format "%s (%s): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps slow %.1f ps fast" \
  $stage $parasitics $setup $setup_total $hold_slow $hold_fast]
close $stream
report_clock_skew -setup -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_failing.rpt
report_design_area

utl::info FLW 970 [format "%s (%s): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps slow %.1f ps fast" \
  $stage $parasitics $setup $setup_total $hold_slow $hold_fast]
