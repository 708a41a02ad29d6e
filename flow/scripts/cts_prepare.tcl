# Before the clock tree: wire values, clock gates, SRAM clock pins

source $::env(FLOW_SCRIPTS)/clock_net.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, nearly three times what M5
# has, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Clock gates
# Each gate moves to the centre of the registers it clocks, so that its
# branch of the tree is short. Its enable path grows instead, and repair
# sees that once the tree is in.
set moved 0
foreach inst [$block getInsts] {
  if { [clock_cell_kind [$inst getMaster]] != "gate" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
    if { [$iterm getInst] == $inst || ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr sinks
  }
  if { $sinks == 0 } {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr { round($sum_x / $sinks - [$master getWidth] / 2.0) }] \
    [expr { round($sum_y / $sinks - [$master getHeight] / 2.0) }]
  incr moved
}
detailed_placement
utl::info FLW 960 "Moved $moved clock gates to the centre of their registers."

# SRAM clock pins
# They leave the clock net here and hang on the register tree once it is
# built (cts_repair.tcl). Left on, they would get a macro tree of their own,
# balanced apart from the registers.
set ::sram_clock_pins {}
foreach port [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets."
