# Checks at global placement: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints and unclocked registers
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

# A spare flop's clock is tied low until an ECO wires it, so it is the one
# register allowed no clock: named spare_*, clocked by a tie cell, with its
# output open.
proc idle_spare_flop { pin_name } {
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $pin_name]]
  if { $inst == "NULL" || ![string match spare_* [$inst getName]] } {
    return 0
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    return 0
  }
  set tied 0
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return $tied
}

# check_setup lists endpoints that only a set_max_delay times (the reset
# synchronizers' first stages), which count as constrained.
set section ""
set unconstrained {}
set unclocked {}
set spare_flops 0
foreach line $lines {
  if { [regexp {^Warning: (.*)} $line -> section] } {
    if { ![string match "*unconstrained endpoint*" $section] && ![string match "*unclocked register*" $section] } {
      lappend failures "constraints: $section"
    }
    continue
  }
  set name [string trim $line]
  if { $name != "" && [string match "*unclocked register*" $section] } {
    if { [idle_spare_flop $name] } {
      incr spare_flops
    } else {
      lappend unclocked $name
    }
    continue
  }
  if { $name == "" || ![string match "*unconstrained endpoint*" $section] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  }
  if { $pin == {} || [get_property $pin slack_max] == "INF" || abs([get_property $pin slack_max]) > 1e20 } {
    lappend unconstrained $name
  }
}
if { $unconstrained != {} } {
  lappend failures "constraints: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
if { $unclocked != {} } {
  lappend failures "constraints: [llength $unclocked] unclocked register pins, such as [join [lrange $unclocked 0 2] {, }]"
}

# Macros
# Each is fixed, inside the core, on the manufacturing grid, in an orientation
# its LEF allows, and clear of every other macro.
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if { $other == $inst } {
      break
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
# Every cell's supply pins are on VDD and VSS, and both grids are whole.
# The grid is checked as at the floorplan, since the cells are not yet
# legal.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  lappend failures "supply: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt } message] } {
    lappend failures "supply: $net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { $failures != {} } {
  utl::error FLW 950 "[llength $failures] CI checks failed at global placement."
}
utl::info FLW 951 "CI checks passed: constraints ($spare_flops spare flops with tied clocks), [llength $macros] macros, supplies."
