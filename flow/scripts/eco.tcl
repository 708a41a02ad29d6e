# Timing ECO on the routed block
# Repairs hold, setup, slew and capacitance on extracted parasitics. Only new
# and resized cells may move, and only the nets that they touch are routed
# again. The result is written as the fill stage of the ECO's own results,
# from which the flow's final report and GDS stages run.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Constraints and parasitics
# The port budgets are taken again from the mean clock arrival on the
# extracted tree, as sign-off takes them.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

proc eco_slack { label } {
  set violators [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  utl::info FLW 990 [format "%s: setup %.1f ps, hold %.1f ps slow %.1f ps fast, %d slew or capacitance violations" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast] $violators]
}
eco_slack "Before the ECO"

# Cells before the repair
set physical_only [find_physical_only_masters]
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $physical_only $master] >= 0 } {
    continue
  }
  dict set before [$inst getName] [list $master [$inst getLocation]]
}

# Repair
# Fillers come out so that new cells find room; every standing cell is
# locked through legalization, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
repair_design_helper
repair_timing_helper -setup
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
hold_repair

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [lsearch -exact $physical_only [[$inst getMaster] getName]] >= 0 } {
    continue
  }
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
set removed 0
dict for {name entry} $before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routing of the touched nets
set moved 0
set nets [dict create]
foreach inst [concat $added $resized] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation] } {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
utl::info FLW 991 [format "ECO: %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
  [llength $added] [llength $resized] $moved $removed [dict size $nets]]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slack "After the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
