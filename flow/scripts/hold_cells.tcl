# Hold cells of the final block, and what the port contract asks of hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set report [open $::env(HOLD_REPORT) w]

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc signal_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 992 "[$inst getName] has no signal [expr { $output ? "output" : "input" }]."
}

# The port group behind a net, through the buffers in front of it
proc port_group { net } {
  set bterms [$net getBTerms]
  while { [llength $bterms] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || $driver == "" } {
      utl::error FLW 994 "[$net getName] has no driver and no port."
    }
    set net [[signal_iterm [$driver getInst] 0] getNet]
    set bterms [$net getBTerms]
  }
  regexp {^([a-z0-9]+_[a-z0-9]+|[a-z0-9]+)} [[lindex $bterms 0] getName] -> group
  return "port $group"
}

# Chains of hold cells
# Each chain is counted by where its signal starts (a port group, a
# register, an SRAM or other logic) and what it ends at (a register's D or
# SI, an SRAM input or logic).
set chains [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set driver [[[signal_iterm $inst 0] getNet] getFirstOutput]
  if { $driver != "NULL" && $driver != "" && [is_hold [$driver getInst]] } {
    continue
  }
  if { $driver == "NULL" || $driver == "" } {
    set start [port_group [[signal_iterm $inst 0] getNet]]
  } else {
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if { [string match input* [$driver_inst getName]] } {
      set start [port_group [[signal_iterm $driver_inst 0] getNet]]
    } elseif { [$driver_master isBlock] } {
      set start "SRAM"
    } elseif { [$driver_master isSequential] } {
      set start "register"
    } else {
      set start "logic"
    }
  }
  set length 1
  set cell $inst
  while { 1 } {
    set loads {}
    foreach iterm [[[signal_iterm $cell 1] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [is_hold [[lindex $loads 0] getInst]] } {
      set cell [[lindex $loads 0] getInst]
      incr length
      continue
    }
    break
  }
  set ends {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      lappend ends "SRAM input"
    } elseif { [$master isSequential] } {
      lappend ends "register [[$iterm getMTerm] getName]"
    } else {
      lappend ends "logic"
    }
  }
  set key [format "%-16s to %s" $start [join [lsort -unique $ends] ", "]]
  dict lappend chains $key $length
}

puts $report "Hold cells: $total"
puts $report ""
puts $report [format "%-40s %6s %6s" master cells ""]
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-40s %6d" $master [dict get $masters $master]]
}
puts $report ""
puts $report [format "%-48s %7s %7s" "chain from, to" chains cells]
foreach key [lsort [dict keys $chains]] {
  set lengths [dict get $chains $key]
  puts $report [format "%-48s %7d %7d" $key [llength $lengths] [tcl::mathop::+ {*}$lengths]]
}

# Port contract at the fast corner
# An input changes at the mean clock arrival (its minimum input delay is 0),
# so its path must last at least the capture clock's late arrival less that
# mean, plus the register's hold time and the 10 ps uncertainty.
puts $report ""
puts $report "Inputs at the fast corner: delay needed from the port (late capture clock less the"
puts $report "input's arrival, plus hold time and uncertainty), the hold cells on the way, and"
puts $report "how far from the port the hold cells and the capturing registers sit (mean, um)"
puts $report [format "%-16s %6s %10s %10s %10s %8s %10s %10s" group inputs "need max" "need mean" "slack min" cells \
  "cells at" "register at"]

proc distance_um { block pin_name port } {
  set inst [$block findInst $pin_name]
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr { [lindex [$inst getLocation] 0] - ([$box xMin] + [$box xMax]) / 2 }]
  set dy [expr { [lindex [$inst getLocation] 1] - ([$box yMin] + [$box yMax]) / 2 }]
  return [expr { hypot($dx, $dy) / $dbu }]
}
set groups [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { ![regexp {^([a-z0-9]+_[a-z0-9]+)} $name -> group] || [string match clk_* $name] } {
    continue
  }
  dict lappend groups $group $port
}
foreach group [lsort [dict keys $groups]] {
  set needs {}
  set slacks {}
  set cells 0
  set cell_distances {}
  set register_distances {}
  foreach port [dict get $groups $group] {
    set paths [find_timing_paths -from $port -path_delay min -corner fast]
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex $paths 0]
    set arrival [get_property $port arrival_min_rise]
    set end_point [lindex [get_property $path points] end]
    set need [expr { [get_property $end_point required] - $arrival }]
    lappend needs $need
    lappend slacks [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set instance [get_full_name [get_property $pin instance]]
      if { [string match hold* $instance] && [get_property $pin direction] == "output" } {
        incr cells
        lappend cell_distances [distance_um $block $instance $port]
      }
    }
    set end_instance [get_full_name [get_property [get_property $end_point pin] instance]]
    lappend register_distances [distance_um $block $end_instance $port]
  }
  if { [llength $needs] == 0 } {
    continue
  }
  set cells_at [expr { $cells > 0 ? [format %.1f [expr { [tcl::mathop::+ {*}$cell_distances] / $cells }]] : "-" }]
  puts $report [format "%-16s %6d %10.1f %10.1f %10.1f %8d %10s %10.1f" $group [llength $needs] \
    [tcl::mathfunc::max {*}$needs] [expr { [tcl::mathop::+ {*}$needs] / [llength $needs] }] \
    [tcl::mathfunc::min {*}$slacks] $cells $cells_at \
    [expr { [tcl::mathop::+ {*}$register_distances] / [llength $register_distances] }]]
}
# SRAM inputs
# The SRAM views are typical only. Their arcs carry the 0.90 and 1.10
# derates of the constraints, and their hold times none.
puts $report ""
puts $report "SRAM inputs: worst hold slack at each corner"
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "direction==input"]
foreach corner {fast slow} {
  set path [lindex [find_timing_paths -to $sram_inputs -path_delay min -corner $corner] 0]
  puts $report [format "%-5s %6.1f ps at %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

close $report
utl::info FLW 993 "Hold cells: $total, reported in $::env(HOLD_REPORT)."
