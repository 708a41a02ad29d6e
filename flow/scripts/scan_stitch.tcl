# Scan chains by location, and the scan_en tree

# Chains invert at every flop, since SDFH has only QN.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops of one clock, with their centres in um
proc clock_flops { block clock } {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst == "NULL" || [$inst findITerm SI] == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  return $flops
}

# Splits items {inst x y} into count groups of equal size, in strips of one
# axis, each then split along the other.
proc split_even { items count index } {
  set sorted [lsort -real -index $index $items]
  set groups {}
  set total [llength $sorted]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $total / $count }]
    set last [expr { ($k + 1) * $total / $count - 1 }]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Orders a group in bands 2.7 um high, north to south, alternating east and west
proc serpentine { items } {
  set keyed {}
  set top [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
  foreach item $items {
    lassign $item inst x y
    set band [expr { int(($top - $y) / 2.7) }]
    set key [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach scan_out without a second stage.
proc chain_end_clear { chain } {
  set last [expr { [llength $chain] - 1 }]
  for { set k $last } { $k >= 0 } { incr k -1 } {
    if { ![regexp {[./]stage1\M} [[lindex $chain $k 0] getName]] } {
      break
    }
  }
  if { $k < 0 } {
    utl::error FLW 940 "A chain holds only synchronizer first stages."
  }
  if { $k != $last } {
    set chain [linsert [lreplace $chain $k $k] end [lindex $chain $k]]
  }
  return $chain
}

proc port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 941 "The netlist has no port $port_name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains per clock
# clk_core flops fall into a 4 x 4 grid of regions of equal count, one chain
# each, and clk_reg flops form chain 16.
set core_flops [clock_flops $block clk_core]
set register_flops [clock_flops $block clk_reg]
set chains {}
foreach column [split_even $core_flops 4 1] {
  foreach region [lreverse [split_even $column 4 2]] {
    lappend chains [serpentine $region]
  }
}
lappend chains [serpentine $register_flops]

# A buffer behind a net, placed below a port's pin; returns its output net.
# A net never takes its buffer's name: the extracted parasitics of such a
# net read as pins of the instance and are lost to timing.
proc buffer_at_port { block net name port_name } {
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] $name]
  set output [odb::dbNet_create $block [string map {buffer net} $name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set y [expr { min([$pin yMin], [[$block getCoreArea] yMax] - $dbu) }]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Stitching
# Each chain starts and ends at a buffer by its port, as every other port has.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set stitched 0
set index 0
foreach chain $chains {
  set chain [chain_end_clear $chain]
  set input_name "scan_in\[$index\]"
  set output_name "scan_out\[$index\]"
  set previous [buffer_at_port $block [port_net $block $input_name] scan_in_buffer_$index $input_name]
  foreach item $chain {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
    incr stitched
  }

  # scan_out leaves its tie cell for the last flop
  set scan_output [$block findBTerm $output_name]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect [buffer_at_port $block $previous scan_out_buffer_$index $output_name]
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net "NULL"
    }
  }

  # A tie net that still drives other outputs may keep the port's name, and
  # a netlist would then give the port a second driver.
  if { $old_net != "NULL" && [$old_net getName] == $output_name } {
    $old_net rename "scan_out_tie_$index"
  }

  puts $report [format "%-6d %-9s %6d  %-40s %s" $index \
    [expr { $index < 16 ? "clk_core" : "clk_reg" }] [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}
close $report
utl::info FLW 942 "Stitched $stitched scan flops into $index chains."

# scan_en tree
# The buffers and inverters that placement put on scan_en come out. The loads
# are then split by place into groups of at most 24, each driven by a buffer
# at its centre, and those buffers in groups of at most 8, level by level,
# until one buffer at the top takes the port. The upper levels span far
# more wire, so they get stronger buffers: with 24 BUFx4f loads, a level-2
# net across half the die missed the slew limit by 70 ps once extracted.
# The buffers are kept from resizing, because the functional constraints
# hold scan_en constant and repair would shrink them to the smallest size
# (the top one became a BUFx2 and missed the limit by 140 ps).
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
proc bisect { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

set enable_net [port_net $block scan_en]
set loads {}
set old_buffers 0
set queue [list [list $enable_net 0]]
while { $queue != {} } {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    # Repair may drive scan_en through clock inverters (CKINVDC) as well.
    if { [regexp {^(BUF|INV|CKINVDC)} $master_name -> kind] } {
      lappend queue [list [[$inst findITerm Y] getNet] [expr { $kind == "BUF" ? $inverted : !$inverted }]]
      continue
    }
    if { $inverted } {
      utl::error FLW 944 "[$inst getName] takes scan_en inverted."
    }
    set box [$inst getBBox]
    lappend loads [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  if { $net != $enable_net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr old_buffers
  }
}

set level 0
set buffers 0
set tree {}
while { [llength $loads] > 1 } {
  set next {}
  set group_index 0
  if { $level == 0 } {
    set groups [bisect $loads 24]
    set master $buffer_master
  } else {
    set groups [bisect $loads 8]
    set master $trunk_master
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$group_index"]
    set x 0.0
    set y 0.0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr { $x + [lindex $load 1] }]
      set y [expr { $y + [lindex $load 2] }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
utl::info FLW 943 "Buffered scan_en with $buffers buffers in $level levels, in place of $old_buffers."
