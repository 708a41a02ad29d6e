# Timing, congestion and cell mix after detailed placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt

# Path groups by interface
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name through -from [all_inputs] -to [all_outputs]

# Setup at the slow corner, hold at both
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report

# Failing endpoints
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/3_place_failing.rpt

# Cell mix
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
    incr total
  }
}
set mix [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
dict for {vt count} $counts {
  puts $mix [format "%-3s %7d %5.1f%%" $vt $count [expr { 100.0 * $count / $total }]]
}
puts $mix [format "all %7d" $total]
close $mix
report_design_area

# Static IR drop at the slow corner, from Liberty's power at default activity
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/3_place_ir_$net.csv
}

# Congestion by a trial global route, which is not saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
