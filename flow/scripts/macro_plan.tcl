# Macro positions of the floorplan, shared by placement, pins and checks

# Roles, west to east, as {master name_pattern orientation}
# Each pair faces its pins into one channel: MY on the west, R0 on the east.
set ::tracker_row {
  {fakeram7_256x32 {u_tracker\.g_way\[0\]\.u_tag_low\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[0\]\.u_tag_high\.} R0}
  {fakeram7_256x32 {u_tracker\.g_way\[1\]\.u_tag_low\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[1\]\.u_tag_high\.} R0}
  {fakeram7_256x32 {u_tracker\.g_way\[0\]\.u_payload\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[1\]\.u_payload\.}  R0}
  {fakeram7_256x32 {u_tracker\.g_way\[2\]\.u_payload\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[3\]\.u_payload\.}  R0}
  {fakeram7_256x32 {u_tracker\.g_way\[2\]\.u_tag_low\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[2\]\.u_tag_high\.} R0}
  {fakeram7_256x32 {u_tracker\.g_way\[3\]\.u_tag_low\.}  MY} {fakeram7_256x32 {u_tracker\.g_way\[3\]\.u_tag_high\.} R0}
}
set ::north_west_group {
  {fakeregfile_32x46 {u_ingress\.u_fifo_addr\.}     MY} {fakeregfile_32x46 {u_ingress\.u_fifo_info\.}     R0}
  {fakeram7_128x64   {u_snoop\.u_conflict\.u_low\.} MY} {fakeram7_128x64   {u_snoop\.u_conflict\.u_high\.} R0}
}
set ::pin_channel_um 8.0
set ::north_west_inset_um 20.0
set ::macro_grid_um 0.432

proc find_macro { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] == $master_name && [regexp $pattern $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Pattern $pattern matches [llength $found] instances of $master_name, not one."
  }
  return [lindex $found 0]
}

proc snap_up { value grid } {
  return [expr { $grid * ceil($value / $grid - 1e-6) }]
}

# Lays a group out west to east from x, with channels after MY macros.
# Returns {{inst x y orient} ...} in um, with y at the bottom (flush south)
# or at the top (flush north) edge.
proc lay_out_group { block roles x edge edge_y } {
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach role $roles {
    lassign $role master_name pattern orient
    set inst [find_macro $block $master_name $pattern]
    set master [$inst getMaster]
    set width [expr { double([$master getWidth]) / $dbu }]
    set height [expr { double([$master getHeight]) / $dbu }]
    set x [snap_up $x $::macro_grid_um]
    set y [expr { $edge == "south" ? $edge_y : $edge_y - $height }]
    lappend placed [list $inst $x $y $orient $width $height]
    set x [expr { $x + $width }]
    if { $orient == "MY" } {
      set x [expr { $x + $::pin_channel_um }]
    }
  }
  return $placed
}

proc group_width { block roles } {
  set placed [lay_out_group $block $roles 0.0 south 0.0]
  lassign [lindex $placed end] inst x y orient width height
  return [expr { $x + $width }]
}

# Tracker row centred on the south edge, north-west group flush north
proc macro_plan { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr { double([$core xMin]) / $dbu }]
  set core_ly [expr { double([$core yMin]) / $dbu }]
  set core_ux [expr { double([$core xMax]) / $dbu }]
  set core_uy [expr { double([$core yMax]) / $dbu }]

  set row_width [group_width $block $::tracker_row]
  set row_x [expr { $core_lx + ($core_ux - $core_lx - $row_width) / 2.0 }]
  set plan [lay_out_group $block $::tracker_row $row_x south $core_ly]

  set north_x [expr { $core_lx + $::north_west_inset_um }]
  lappend plan {*}[lay_out_group $block $::north_west_group $north_x north $core_uy]
  return $plan
}
