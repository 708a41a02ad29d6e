# Die and core from the netlist's area

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area_um2 { db master_name } {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 901 "Master $master_name is not loaded."
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Cell area with flops at their scan size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $db [$master getName]]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != {} } {
    incr flops
    lassign $twin scan_master inverter
    set area [master_area_um2 $db $scan_master]
    if { $inverter != "" } {
      set area [expr { $area + [master_area_um2 $db $inverter] }]
    }
  }
  set cell_area [expr { $cell_area + $area }]
}

# Core at the starting utilization and aspect ratio
# Sides snap to 2.16 um in y (8 rows, 45 M4 tracks) and 0.432 um in x
# (8 sites, 9 M5 tracks), so SRAM pins and block pins land on tracks.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set y_step 2.16
set x_step 0.432
set core_height [expr { $y_step * round(sqrt($core_area * $aspect) / $y_step) }]
set core_width [expr { $x_step * ceil($core_area / $core_height / $x_step) }]
utl::info FLW 902 [format "Core at %s%% utilization: %.2f x %.2f um" \
  $::env(CORE_UTILIZATION) $core_width $core_height]

# From RTL freeze on, the outline is the one that the starting utilization
# gave for the frozen RTL, whatever a later netlist's area.
if { [info exists ::env(CORE_SIZE)] } {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

utl::info FLW 900 [format \
  "Floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $flops $macro_area $core_width $core_height $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
