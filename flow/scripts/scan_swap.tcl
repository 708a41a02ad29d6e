# Scan flop swap, same name, drive and Vt

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 930 "The netlist has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin == {} } {
    if { ![string match ICG* [$master getName]] } {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  lassign $twin scan_name inverter_name

  # Connections of the plain flop
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {D CLK} {
    if { [dict exists $nets $pin] } {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  # SI stays open until the chains are stitched after global placement.
  [$scan_inst findITerm SE] connect $scan_enable_net
  if { $inverter_name == "" } {
    if { [dict exists $nets QN] } {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } else {
    # SDFH has only QN, so a flop with Q gets an inverter behind it.
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] ${name}_q]
    set inner [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inner
    [$inverter findITerm A] connect $inner
    if { [dict exists $nets Q] } {
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr inverted
  }
  incr swapped
}

utl::info FLW 931 "Swapped $swapped flops for scan flops, $inverted of them with an output inverter."
if { $kept != {} } {
  utl::warn FLW 932 "[llength $kept] sequential cells have no scan twin and stay off the chains, such as [lindex $kept 0]."
}
