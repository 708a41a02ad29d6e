# A placed design with a fault for each CI check at global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]

# A constraint that matches nothing
set stream [open $::env(RESULTS_DIR)/bad_ci.sdc w]
puts $stream "set_false_path -from \[get_ports no_such_port\]"
close $stream
read_sdc $::env(RESULTS_DIR)/bad_ci.sdc

# A register with no clock, whose input is then unconstrained
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFHx1*] 0]
set register [odb::dbInst_create $block [[ord::get_db] findMaster $flop] bad_ci_register]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_ci_tie]
set tie_net [odb::dbNet_create $block bad_ci_tie]
[$tie findITerm L] connect $tie_net
[$register findITerm CLK] connect $tie_net
[$register findITerm D] connect [[$block findBTerm {host_req_data[0]}] getNet]
$register setLocation 40000 40000
$register setPlacementStatus PLACED
$tie setLocation 40000 40540
$tie setPlacementStatus PLACED

# A register named and tied as a spare, whose output is in use
set spare [odb::dbInst_create $block [[ord::get_db] findMaster $flop] spare_bad_register]
foreach pin {CLK D SI SE} {
  [$spare findITerm $pin] connect $tie_net
}
[$spare findITerm QN] connect [odb::dbNet_create $block spare_bad_output]
$spare setLocation 40000 41080
$spare setPlacementStatus PLACED
global_connect

# A macro on top of its neighbour
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    lappend rams $inst
  }
}
lassign [[lindex $rams 1] getLocation] x y
[lindex $rams 0] setPlacementStatus PLACED
[lindex $rams 0] setLocation [expr { $x + 1000 }] $y
[lindex $rams 0] setPlacementStatus FIRM

# A cell with its supply pins cut
foreach iterm [[$block findInst bad_ci_tie] getITerms] {
  if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    $iterm disconnect
  }
}

orfs_write_db $::env(RESULTS_DIR)/bad_ci.odb
