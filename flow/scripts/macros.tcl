# Macro placement from the macro plan

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set block [ord::get_db_block]
foreach macro [macro_plan $block] {
  lassign $macro inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set unplaced 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "FIRM" && ![$inst isFixed] } {
    utl::warn FLW 911 "Macro [$inst getName] has no place in the plan."
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 912 "$unplaced macros are not in the plan."
}
