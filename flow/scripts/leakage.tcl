# Leakage of the final block at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# With no activity given, every input toggles at the default rate, so only
# the leakage column is meant to be read.
set report [open $::env(LEAKAGE_REPORT) w]
puts $report [format "%-8s %12s" corner "leakage (mW)"]
foreach corner $::env(CORNERS) {
  set total [sta::design_power [sta::find_corner $corner]]
  puts $report [format "%-8s %12.3f" $corner [expr { [lindex $total 2] * 1e3 }]]
}
close $report
