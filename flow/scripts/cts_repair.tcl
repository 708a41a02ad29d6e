# After the clock tree: SRAM clocks, port budgets, repair at both corners

source $::env(FLOW_SCRIPTS)/clock_net.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl

# Upright nets of a clock's register tree that feed leaf buffers, as
# {net x y master}: the centre of their driver, and the leaf buffers' master
proc leaf_parents { net } {
  set parents {}
  foreach entry [free_clock_nets $net] {
    lassign $entry parent inverted
    if { $inverted } {
      continue
    }
    set driver ""
    set master ""
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [clock_cell_kind [$inst getMaster]] == "buffer" && [leaf_registers $inst] > 0 } {
        set master [[$inst getMaster] getName]
      }
    }
    if { $driver != "" && $master != "" } {
      set box [$driver getBBox]
      lappend parents [list $parent [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }] $master]
    }
  }
  return $parents
}

# Registers that a clock buffer drives directly
proc leaf_registers { buffer } {
  set count 0
  foreach iterm [[[clock_cell_output $buffer] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && [clock_cell_kind $master] == "" } {
      incr count
    }
  }
  return $count
}

# SRAM clock pins
# Each SRAM gets a buffer of the leaf level at its clock pins, fed from the
# nearest net that feeds leaf buffers. The SRAM then sits as deep in the
# register tree as the registers around it and is clocked with them, as the
# lookup cycle assumes. A leaf net of its own would carry the SRAM's 25 fF
# over the far end of a register cluster, at a slow edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  if { ![info exists parents($net_name)] } {
    set parents($net_name) [leaf_parents [$block findNet $net_name]]
  }
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 / [llength $pin_names] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 / [llength $pin_names] }]
  }
  set nearest ""
  foreach parent $parents($net_name) {
    lassign $parent net parent_x parent_y master
    set distance [expr { abs($parent_x - $x) + abs($parent_y - $y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $parent
      set nearest_distance $distance
    }
  }
  if { $nearest == "" } {
    utl::error FLW 962 "The $net_name tree has no net that feeds leaf buffers."
  }
  lassign $nearest net parent_x parent_y master
  set pins {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
    lappend pins [get_pins $inst_name/$pin_name]
  }
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name sram_clock_buffer -net_name sram_clock_net
  utl::info FLW 963 [format "%s: %s from %s, %.1f um from its driver" $inst_name $master \
    [$net getName] [expr { double($nearest_distance) / $dbu }]]
}

# Port budgets
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Repair at both corners
estimate_parasitics -placement
repair_timing_helper -setup
hold_repair
detailed_placement
check_placement -verbose
