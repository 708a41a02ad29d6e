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

# Tree buffers at a slow edge
# The tree builder balances the ungated branches against the deeper gated
# ones with its smallest buffers, and an SRAM's buffer may then hang on the
# net of one of them. One BUFx2 drove a leaf buffer and three SRAM buffers
# at 125 ps, which put 36 registers, S2M pass-through entry flops among them,
# 57 ps behind the mean clock arrival that the port budgets count from. A
# tree buffer whose edge is slower than CLOCK_BUFFER_MAX_SLEW at the slow
# corner takes the next stronger size, until none is.
set stronger [dict create \
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R]
set resized 0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow {}
  set slowest 0.0
  set slowest_name ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match clkbuf* [$inst getName]] || [clock_cell_kind [$inst getMaster]] != "buffer" } {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/Y] slew_max]
    if { $slew > $slowest } {
      set slowest $slew
      set slowest_name [$inst getName]
    }
    if { $slew > $::env(CLOCK_BUFFER_MAX_SLEW) && [dict exists $stronger $master] } {
      lappend slow [list $inst $master $slew]
    }
  }
  if { $slow == {} } {
    break
  }
  foreach entry $slow {
    lassign $entry inst master slew
    set size [dict get $stronger $master]
    replace_cell [$inst getName] $size
    utl::info FLW 964 [format "%s: %s to %s, at %.1f ps" [$inst getName] $master $size $slew]
    incr resized
  }
}
utl::info FLW 965 [format "Resized %d tree buffers with a slow edge; the slowest left is %.1f ps at %s." \
  $resized $slowest $slowest_name]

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
