# Scan chain order by clock arrival
# The chains were stitched by place before the tree was built, so a flop
# often fed the scan input of a flop on another leaf net that clocks later.
# Each such hop needed hold delay, and in route-8 that came to 6,054 of the
# 8,819 hold buffers. Each chain keeps its flops, but now visits its leaf
# clusters from the latest clock to the earliest, and each cluster by
# nearest neighbour, so that no hop goes to a later clock than its own
# cluster's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs and the scan_out buffer behind a net, also through the
# buffers that design repair puts in front of part of a net's loads
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" || [string match scan_out_buffer_* [$inst getName]] } {
      lappend loads $inst
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend ::scan_path_buffers $inst
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# The chain behind scan_in[index], as {flops out_buffer}
proc trace_chain { block index } {
  set buffer [$block findInst scan_in_buffer_$index]
  if { $buffer == "NULL" } {
    utl::error FLW 980 "Chain $index has no scan_in buffer."
  }
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 981 "[$net getName] reaches [llength $loads] scan inputs."
    }
    set next [lindex $loads 0]
    if { [$next getName] == "scan_out_buffer_$index" } {
      return [list $flops $next]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest-neighbour order of a cluster, starting next to a point
proc nearest_order { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [centre $flop] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [centre $flop] x y
  }
  return $order
}

set ::scan_path_buffers {}
set chain_count [llength [get_ports scan_in*]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set total_hops 0
set late_hops_before 0
set late_hops_after 0
for { set index 0 } { $index < $chain_count } { incr index } {
  lassign [trace_chain $block $index] flops out_buffer

  # clock arrival at the fast corner, the hold corner
  set arrival [dict create]
  set clusters [dict create]
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    dict set arrival $flop [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict lappend clusters [[$clock_pin getNet] getName] $flop
  }
  for { set k 1 } { $k < [llength $flops] } { incr k } {
    if { [dict get $arrival [lindex $flops $k]] > [dict get $arrival [lindex $flops [expr { $k - 1 }]]] + 2.0 } {
      incr late_hops_before
    }
  }

  # clusters from the latest mean arrival to the earliest
  set keyed {}
  dict for {net members} $clusters {
    set sum 0.0
    foreach flop $members {
      set sum [expr { $sum + [dict get $arrival $flop] }]
    }
    lappend keyed [list [expr { $sum / [llength $members] }] $members]
  }
  lassign [centre [$block findInst scan_in_buffer_$index]] x y
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set members [nearest_order [lindex $entry 1] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
  }

  # A chain never ends on the first stage of a synchronizer.
  set last [expr { [llength $order] - 1 }]
  for { set k $last } { $k >= 0 } { incr k -1 } {
    if { ![regexp {[./]stage1\M} [[lindex $order $k] getName]] } {
      break
    }
  }
  if { $k < 0 } {
    utl::error FLW 983 "Chain $index holds only synchronizer first stages."
  }
  if { $k != $last } {
    set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
  }

  # stitch again
  set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous

  for { set k 1 } { $k < [llength $order] } { incr k } {
    if { [dict get $arrival [lindex $order $k]] > [dict get $arrival [lindex $order [expr { $k - 1 }]]] + 2.0 } {
      incr late_hops_after
    }
  }
  incr total_hops [expr { [llength $order] - 1 }]
  puts $report [format "%-6d %-9s %6d  %-40s %s" $index \
    [expr { $index < 16 ? "clk_core" : "clk_reg" }] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Buffers that were left with no load by the new order. A buffer that fed
# only another such buffer has no load once that one is gone, so the
# removal repeats until a pass removes nothing.
set removed 0
set left [lsort -unique $::scan_path_buffers]
while { 1 } {
  set kept {}
  set pass 0
  foreach buffer $left {
    set output [[$buffer findITerm Y] getNet]
    if { [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr pass
    } else {
      lappend kept $buffer
    }
  }
  incr removed $pass
  if { $pass == 0 } {
    break
  }
  set left $kept
}
utl::info FLW 985 "Removed $removed buffers that no longer drive anything."
utl::info FLW 984 "Scan chains ordered by clock arrival: of $total_hops hops, $late_hops_before went to a clock over 2 ps later, now $late_hops_after."
