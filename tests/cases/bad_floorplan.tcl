# A placed DEF with four faults, for the floorplan check to reject
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# A tracker SRAM turned away from its channel
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" && [$inst getOrient] == "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# A pass-through pin on the south edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {dp_s2m_in[0]} -layer M5 -location [list [expr { [$die xMax] / 2.0 / $dbu }] 0] \
  -force_to_die_boundary

# A pass-through pin on an M6 supply strap, drawn by hand since the pin
# placer keeps off the straps
set strap_x 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M6" && [$shape xMax] > $strap_x } {
      set strap_x [$shape xMax]
      set strap_y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    }
  }
}
set bterm [$block findBTerm {dp_m2s_in[1]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr { $strap_y - 16 }] $x1 [expr { $strap_y + 16 }]
$bpin setPlacementStatus FIRM

# scan_out[16] taken from a synchronizer's first stage, which breaks chain 16
foreach inst [$block getInsts] {
  if { [regexp {[./]stage1\M} [$inst getName]] && [$inst findITerm SI] != "NULL" } {
    set scan_output [$block findBTerm {scan_out[16]}]
    $scan_output disconnect
    $scan_output connect [[$inst findITerm QN] getNet]
    break
  }
}

write_def $::env(BAD_DEF)
