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

# Channel under the north-west group
# With CHANNEL_MAX_DENSITY (percent), the cells between the tracker row and
# the north-west group, over the group's width and halos, are held to that
# density. Both groups take M2 to M4 there, so each horizontal track of those
# layers in that stretch serves more cells than one beside it.
if { [info exists ::env(CHANNEL_MAX_DENSITY)] } {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_ly [expr { double([$core yMin]) / $dbu }]
  set core_uy [expr { double([$core yMax]) / $dbu }]
  set row_top $core_ly
  set group_bottom $core_uy
  set group_lx 1e9
  set group_ux -1e9
  foreach macro [macro_plan $block] {
    lassign $macro inst x y orient width height
    if { $y < $core_ly + 0.01 } {
      set row_top [expr { max($row_top, $y + $height) }]
    } else {
      set group_bottom [expr { min($group_bottom, $y) }]
      set group_lx [expr { min($group_lx, $x) }]
      set group_ux [expr { max($group_ux, $x + $width) }]
    }
  }
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set region [list [expr { $group_lx - $halo_x }] [expr { $row_top + $halo_y }] \
    [expr { $group_ux + $halo_x }] [expr { $group_bottom - $halo_y }]]
  create_blockage -region $region -max_density $::env(CHANNEL_MAX_DENSITY)
  utl::info FLW 913 [format "Channel under the north-west group (%.2f %.2f %.2f %.2f) um held to %s%% density." \
    {*}$region $::env(CHANNEL_MAX_DENSITY)]
}
