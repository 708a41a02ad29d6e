# Floorplan and scan targets on a placed DEF, in the flow's environment

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set die [$block getDieArea]
set results {}

proc verdict { name problems figure } {
  if { $problems == {} } {
    lappend ::results [list PASS $name $figure]
  } else {
    lappend ::results [list FAIL $name "[llength $problems] faults, such as: [lindex $problems 0]"]
    foreach problem [lrange $problems 0 9] {
      puts "  $name: $problem"
    }
  }
}

proc summary {} {
  set failed 0
  foreach result $::results {
    lassign $result state name figure
    puts [format "%-4s %-12s %s" $state $name $figure]
    if { $state == "FAIL" } {
      incr failed
    }
  }
  if { $failed > 0 } {
    utl::error FLW 960 "$failed of [llength $::results] floorplan checks failed on $::env(CHECK_DEF)."
  }
}

proc box_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3 }]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP} } {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Utilization and shape
set problems {}
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set aspect [expr { $core_height / $core_width }]
if { abs($aspect - $::env(CORE_ASPECT_RATIO)) > 0.02 * $::env(CORE_ASPECT_RATIO) } {
  lappend problems [format "core height over width is %.3f, not %s" $aspect $::env(CORE_ASPECT_RATIO)]
}
if { [info exists ::env(CORE_SIZE)] } {
  lassign $::env(CORE_SIZE) frozen_width frozen_height
  if { abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001 } {
    lappend problems [format "core is %.3f x %.3f um, not the frozen outline's %s x %s" \
      $core_width $core_height $frozen_width $frozen_height]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
# The start, the floorplan with every flop at its scan size, must be the
# target within a point. Placement adds port buffers, the scan_en tree,
# spares and ties, up to four points more.
set start [expr { [info exists ::env(CHECK_START)] && $::env(CHECK_START) }]
set target $::env(CORE_UTILIZATION)
set above [expr { $start ? 1 : 4 }]
if { $utilization < $target - 1 || $utilization > $target + $above } {
  lappend problems [format "utilization %.1f%% is outside %s%% -1/+%d" $utilization $target $above]
}
verdict utilization $problems [format "core %.2f x %.2f um, %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $core_width $core_height $utilization $cell_area $macro_area]

# The floorplan has no chains and no legal cells yet, so only the start is
# judged there.
if { $start } {
  puts "The start alone is judged on a floorplan. The other checks run on placed designs."
  summary
  exit
}

# Keep-outs
# No row and no cell inside a macro's halo, and no macro near the west or
# east edge, where the pins need the edge's full height.
set problems {}
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr { $x0 - $halo_x + 0.01 }] [expr { $y0 - $halo_y + 0.01 }] \
    [expr { $x1 + $halo_x - 0.01 }] [expr { $y1 + $halo_y - 0.01 }]]
  if { $x0 - $core_lx < 10.0 || $core_ux - $x1 < 10.0 } {
    lappend problems "macro [$inst getName] lies within 10 um of the west or east edge"
  }
}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach keepout $keepouts {
    if { [overlaps $row_box $keepout] } {
      lappend problems "row [$row getName] enters a macro halo"
    }
  }
}
# Cells count only once they are legal, after detailed placement.
foreach inst [expr { $::env(CHECK_LEGAL) ? [$block getInsts] : {} }] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if { [overlaps $box $keepout] } {
      lappend problems "cell [$inst getName] lies in a macro halo"
    }
  }
}
verdict keepouts $problems "halo $halo_x x $halo_y um, [llength $macros] macros"

# Macro places and orientation
# The tracker row sits flush south and centred, in facing pairs with one pin
# channel each, in the order of the macro plan. The north-west group sits
# flush north near the west edge.
set problems {}
set planned_macros 0
foreach group [list $::tracker_row $::north_west_group] edge {south north} {
  set members {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set master_name [[$inst getMaster] getName]
    if { [lsearch -index 0 $group $master_name] < 0 } {
      continue
    }
    if { ($edge == "south" && abs($y0 - $core_ly) < 0.01) || ($edge == "north" && abs($y1 - $core_uy) < 0.01) } {
      lappend members [list $inst $x0 $x1]
    } elseif { $edge == "south" && $master_name == "fakeram7_256x32" } {
      lappend problems "[$inst getName] is not flush with the $edge edge"
    }
  }
  set members [lsort -real -index 1 $members]
  if { [llength $members] != [llength $group] } {
    lappend problems "the $edge group holds [llength $members] macros, not [llength $group]"
    continue
  }
  foreach member $members role $group {
    lassign $member inst x0 x1
    lassign $role master_name pattern orient
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp $pattern $name] } {
      lappend problems "$name stands where the plan has $pattern"
    }
    if { [$inst getOrient] != $orient } {
      lappend problems "$name is [$inst getOrient] where the plan has $orient"
    }
    incr planned_macros
  }
  for { set k 0 } { $k + 1 < [llength $members] } { incr k } {
    lassign [lindex $members $k] inst x0 x1
    lassign [lindex $members [expr { $k + 1 }]] next next_x0
    set gap [expr { $next_x0 - $x1 }]
    if { [$inst getOrient] == "MY" && abs($gap - $::pin_channel_um) > 0.5 } {
      lappend problems [format "the pin channel east of %s is %.2f um" [$inst getName] $gap]
    }
  }
  if { $edge == "south" } {
    set west_gap [expr { [lindex $members 0 1] - $core_lx }]
    set east_gap [expr { $core_ux - [lindex $members end 2] }]
    if { abs($west_gap - $east_gap) > 1.0 } {
      lappend problems [format "the tracker row is off centre (%.1f and %.1f um)" $west_gap $east_gap]
    }
    set row_figure [format "tracker row %.1f um from west, %.1f from east" $west_gap $east_gap]
  } else {
    set inset [expr { [lindex $members 0 1] - $core_lx }]
    if { abs($inset - $::north_west_inset_um) > 1.0 } {
      lappend problems [format "the north-west group starts %.1f um from the west edge" $inset]
    }
  }
}
if { $planned_macros != [llength $macros] } {
  lappend problems "[expr { [llength $macros] - $planned_macros }] macros are outside the plan"
}
verdict macros $problems "$planned_macros macros as planned, $row_figure"

# Pin sides and layers
# The pass-through leaves at the height where it enters, bit for bit.
set problems {}
set sides {
  west  {^(s2m_|m2s_|dp_s2m_in|dp_m2s_out)} {M4 M6}
  east  {^(host_|snp_|dp_s2m_out|dp_m2s_in)} {M4 M6}
  north {^(reg_|clk_|rst_|scan_)} {M5}
}
set counts [dict create west 0 east 0 north 0 south 0]
set layer_counts [dict create]
set heights [dict create]
set die_box [box_um $die]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ni {M8 M9} } {
          lappend problems "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if { [llength $bpins] != 1 } {
    lappend problems "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set layer [[$box getTechLayer] getName]
  if { $x0 <= $die_x0 + 0.001 } {
    set side west
  } elseif { $x1 >= $die_x1 - 0.001 } {
    set side east
  } elseif { $y1 >= $die_y1 - 0.001 } {
    set side north
  } else {
    set side south
  }
  dict incr counts $side
  dict incr layer_counts "$side $layer"
  set expected ""
  foreach {edge pattern layers} $sides {
    if { [regexp $pattern $name] } {
      set expected $edge
      if { $side == $edge && $layer ni $layers } {
        lappend problems "$name is on $layer"
      }
    }
  }
  if { $side != $expected } {
    lappend problems "$name is on the $side edge, not the [expr { $expected == "" ? "no" : $expected }] edge"
  }
  dict set heights $name [expr { ($y0 + $y1) / 2.0 }]
}
foreach {entry exit} {dp_s2m_in dp_s2m_out dp_m2s_in dp_m2s_out} {
  for { set bit 0 } { [dict exists $heights "$entry\[$bit\]"] } { incr bit } {
    set skew [expr { abs([dict get $heights "$entry\[$bit\]"] - [dict get $heights "$exit\[$bit\]"]) }]
    if { $skew > 0.05 } {
      lappend problems [format "%s\[%d\] leaves %.2f um from where it enters" $entry $bit $skew]
    }
  }
  if { $bit == 0 } {
    lappend problems "no pins of $entry"
  }
}
# Pins clear of the supply straps on their own layer that end within 5 um of them
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer in {M5 M6} } {
        lappend straps [list $layer [box_um $shape]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      foreach strap $straps {
        lassign [lindex $strap 1] sx0 sy0 sx1 sy1
        if { [lindex $strap 0] != $layer } {
          continue
        }
        set reaches [overlaps [list $x0 $y0 $x1 $y1] [list [expr { $sx0 - 5.0 }] [expr { $sy0 - 5.0 }] \
          [expr { $sx1 + 5.0 }] [expr { $sy1 + 5.0 }]]]
        if { $reaches && (($layer == "M6" && $y1 > $sy0 - 0.05 && $y0 < $sy1 + 0.05)
             || ($layer == "M5" && $x1 > $sx0 - 0.05 && $x0 < $sx1 + 0.05)) } {
          lappend problems "[$bterm getName] lies on an $layer supply strap"
          break
        }
      }
    }
  }
}
foreach side {west east} {
  set m4 [expr { [dict exists $layer_counts "$side M4"] ? [dict get $layer_counts "$side M4"] : 0 }]
  set m6 [expr { [dict exists $layer_counts "$side M6"] ? [dict get $layer_counts "$side M6"] : 0 }]
  if { abs($m4 - $m6) > 0.02 * ($m4 + $m6) } {
    lappend problems "the $side edge has $m4 pins on M4 and $m6 on M6"
  }
}
verdict pins $problems "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south]; [dict get $layer_counts {west M4}] and [dict get $layer_counts {east M4}] on M4"

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through buffers and
# inverters, on one clock, and never ends on a synchronizer's first stage.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_in_chain { net } {
  set found {}
  set queue [list $net]
  while { $queue != {} } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set input [expr { [$driver findITerm CLK] != "NULL" ? [$driver findITerm CLK] : [$driver findITerm A] }]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set problems {}
set chained [dict create]
set lengths {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while { 1 } {
    set next [next_in_chain $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if { [llength $flops] == 1 } {
      set last [lindex $flops 0 1]
      if { [dict exists $chained [$last getName]] } {
        lappend problems "chain $chain meets [$last getName] twice"
        break
      }
      dict set chained [$last getName] $chain
      dict set clocks [clock_source $last] 1
      incr length
      set net [[$last findITerm QN] getNet]
    } elseif { $flops == {} && [lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0 } {
      break
    } else {
      lappend problems "chain $chain forks or ends wrongly after $length flops: $next"
      break
    }
  }
  lappend lengths $length
  set expected [expr { $chain < 16 ? "clk_core" : "clk_reg" }]
  if { [dict keys $clocks] != [list $expected] } {
    lappend problems "chain $chain runs on [dict keys $clocks], not $expected"
  }
  if { $last != "" && [regexp {[./]stage1\M} [$last getName]] } {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
if { $chain != 17 } {
  lappend problems "$chain chains, not 17"
}
# Spare flops stay off the chains with their clocks tied until an ECO.
set plain 0
set loose 0
set spare_flops 0
set enable_loads 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF} $master_name] } {
    incr plain
  }
  if { [regexp {^SDF} $master_name] && ![dict exists $chained [$inst getName]] } {
    if { [string match spare_* [$inst getName]] && [clock_source $inst] == "" } {
      incr spare_flops
    } else {
      incr loose
    }
  }
}
if { $plain > 0 } {
  lappend problems "$plain flops are not scan flops"
}
if { $loose > 0 } {
  lappend problems "$loose scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 15]
if { $core_lengths != {} && [tcl::mathfunc::max {*}$core_lengths] > 1.05 * [tcl::mathfunc::min {*}$core_lengths] } {
  lappend problems "clk_core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
set enable_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if { $enable_fanout > 32 } {
  lappend problems "scan_en drives $enable_fanout pins with no tree"
}
verdict chains $problems "[dict size $chained] flops in chains of $lengths, $spare_flops spare flops off them, scan_en fanout $enable_fanout at the port"

# Routing layers
set problems {}
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  lappend problems "signals are set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set limits [open $::env(PROJECT_DIR)/signoff/$::env(DESIGN_NAME).limits.toml]
if { [regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer] && $top_layer != $::env(MAX_ROUTING_LAYER) } {
  lappend problems "the limits put the top signal layer at $top_layer"
}
close $limits
set top_number [string range $::env(MAX_ROUTING_LAYER) 1 end]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { [string range $layer 1 end] > $top_number } {
        lappend problems "[$net getName] has wire on $layer"
        break
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if { ![dict exists $supply_layers $layer] } {
    lappend problems "the supply grid has nothing on $layer"
  }
}
verdict layers $problems "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply on [lsort [dict keys $supply_layers]]"

summary

utl::info FLW 961 "All [llength $results] floorplan checks passed on $::env(CHECK_DEF)."
