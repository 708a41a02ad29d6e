# A placed DEF with three faults, for the floorplan check to reject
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
