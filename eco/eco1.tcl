# First functional ECO on release 1.0: quiet time of 1,024 cycles, ID 0xB1C0_0101
#
# The routed block of release 1.0 takes the change in metal alone. The quiet
# counter gains a tenth bit from a spare flop and four spare gates, and bit 0
# of the ID is set by one spare gate that takes over the read mux's last gate
# for that bit. No cell is added, removed, moved or resized: only pins are
# reconnected, and only the nets that change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

proc eco_slack { label } {
  utl::info FLW 960 [format "%s: setup %.1f ps slow %.1f ps fast, hold %.1f ps slow %.1f ps fast" $label \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
eco_slack "Release 1.0"

# Lookups
# Each object of the frozen netlist is found from a register that the RTL
# names, and its cell is checked, so that the script stops on any database
# other than the one it was written for.
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 961 "No instance $name."
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 962 "[$inst getName]/$pin is not connected."
  }
  return $net
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 963 "Net [$net getName] has no driving cell."
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [[$inst getMaster] getName]] } {
    utl::error FLW 964 "[$inst getName] is a [[$inst getMaster] getName], not a $pattern."
  }
}

# Quiet counter: bits 8 and 6 of the count, the gate that ends the quiet
# time, and the nets that the tenth bit needs
set count_msb [find_inst {u_snoop.quiet_count[8]$_SDFF_PP0_}]
set count_msb_n [pin_net $count_msb QN]
set quiet_flop [find_inst {u_snoop.quiet_time$_SDFFE_PP1P_}]
set quiet_end [net_driver [pin_net $quiet_flop D]]
expect_master $quiet_end OA33x2_*
# The end gate is (reset or quiet) and (low count not full or reset or bit 8 low).
set low_full_n [pin_net $quiet_end B1]
set core_reset [pin_net $quiet_end B2]
if { [pin_net $quiet_end B3] != $count_msb_n } {
  utl::error FLW 965 "[$quiet_end getName]/B3 is not on [$count_msb_n getName]."
}
set count_clock [pin_net $count_msb CLK]
set count_scan_en [pin_net $count_msb SE]
set chain_next ""
foreach iterm [$count_msb_n getITerms] {
  if { [[$iterm getMTerm] getName] == "SI" } {
    set chain_next [$iterm getInst]
  }
}
if { $chain_next == "" } {
  utl::error FLW 966 "Bit 8 of the quiet count feeds no scan input."
}

# Register read: the last gate of read data bit 0, and the index decode
# that selects ID (index 0, inverted)
set read_bit [find_inst {u_regs.read_data[0]$_DFF_P_}]
set read_bit_next [pin_net $read_bit D]
set read_gate [net_driver $read_bit_next]
expect_master $read_gate NOR2*
set read_off [pin_net $read_gate A]
set read_other_n [pin_net $read_gate B]
set index_bits {}
foreach bit {2 3 4} {
  lappend index_bits [pin_net [find_inst "u_regs.access_addr\[$bit\]\$_DFF_P_"] QN]
}
set index_zero_n ""
foreach iterm [[lindex $index_bits 0] getITerms] {
  set gate [$iterm getInst]
  if { ![string match AND3* [[$gate getMaster] getName]] } {
    continue
  }
  set inputs [lsort [list [pin_net $gate A] [pin_net $gate B] [pin_net $gate C]]]
  if { $inputs == [lsort $index_bits] } {
    foreach load [[pin_net $gate Y] getITerms] {
      if { [$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]] } {
        set index_zero_n [pin_net [$load getInst] Y]
      }
    }
  }
}
if { $index_zero_n == "" } {
  utl::error FLW 967 "No inverted decode of register index 0."
}

# Spares
# Each group takes its cells from the one cluster, with all of them unused,
# whose cells lie nearest to the logic that they join.
proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc unused_spare { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc choose_spares { group kinds joined } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $joined {
    lassign [centre $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set aim_x [expr { $sum_x / [llength $joined] }]
  set aim_y [expr { $sum_y / [llength $joined] }]
  set best {}
  set best_distance 1e9
  for { set cluster 0 } { [[ord::get_db_block] findInst [format "spare_%02d_tie" $cluster]] != "NULL" } { incr cluster } {
    set cells {}
    set distance 0.0
    set count [dict create]
    foreach kind $kinds {
      set number [expr { [dict exists $count $kind] ? [dict get $count $kind] : 0 }]
      dict set count $kind [expr { $number + 1 }]
      set inst [[ord::get_db_block] findInst [format "spare_%02d_%s_%d" $cluster $kind $number]]
      if { $inst == "NULL" || ![unused_spare $inst] } {
        set cells {}
        break
      }
      lassign [centre $inst] x y
      set distance [expr { $distance + abs($x - $aim_x) + abs($y - $aim_y) }]
      lappend cells $inst
    }
    if { $cells != {} && $distance / [llength $cells] < $best_distance } {
      set best $cells
      set best_distance [expr { $distance / [llength $cells] }]
    }
  }
  if { $best == {} } {
    utl::error FLW 968 "No cluster has unused spares for the $group."
  }
  foreach inst $best {
    lassign [centre $inst] x y
    puts $::spare_report [format "%-12s %-22s %8.2f %8.2f %8.2f" $group [$inst getName] $x $y \
      [expr { abs($x - $aim_x) + abs($y - $aim_y) }]]
  }
  utl::info FLW 969 [format "%s: spares %s, %.1f um on average from the logic they join, at (%.1f, %.1f)" \
    $group [string range [[lindex $best 0] getName] 0 7] $best_distance $aim_x $aim_y]
  return $best
}

file mkdir $::env(REPORTS_DIR)
set ::spare_report [open $::env(REPORTS_DIR)/eco1_spares.txt w]
puts $::spare_report [format "%-12s %-22s %8s %8s %8s" group spare x_um y_um from_logic_um]
lassign [choose_spares quiet_count {nor2x1 nor2x1 xor2x1 nand2x1 sdfhx1} \
  [list $count_msb $quiet_end [net_driver $low_full_n] $chain_next [net_driver $count_clock]]] \
  carry_gate next_gate toggle_gate end_gate count_top
lassign [choose_spares read_id {aoi21x1} \
  [list $read_bit $read_gate [net_driver $read_off] [net_driver $read_other_n] [net_driver $index_zero_n]]] \
  id_gate
close $::spare_report

# Slack at the endpoints that the change reaches, before and after, at
# each corner, from the worst path to each
proc endpoint_slack { pin corner delay } {
  set paths [find_timing_paths -to $pin -corner $corner -path_delay $delay]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set endpoints [list [get_pins [$quiet_flop getName]/D] [get_pins [$chain_next getName]/SI] \
  [get_pins [$read_bit getName]/D]]
set slack_before [dict create]
foreach pin $endpoints {
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict set slack_before [list [get_full_name $pin] $corner $delay] [endpoint_slack $pin $corner $delay]
    }
  }
}

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Reconnection
# Every net that gains or loses a pin is noted, for routing.
# Spares and their tie nets are dont_touch, which bars any change to their
# pins: the flag comes off the cells taken and, for the edit, off the ties.
set spares [list $carry_gate $toggle_gate $next_gate $end_gate $count_top $id_gate]
set tie_nets [dict create]
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch] } {
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
set ::touched [dict create]

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Tenth bit of the quiet count. With c the carry out of bits 0 to 8 and q9
# the new bit, the flop takes not reset and (q9 xor c), and the quiet time
# ends when c and q9 are both high. The flop gives only q9 inverted, so the
# XOR gives not (q9 xor c), and with c high that is q9 itself.
set carry [new_net eco1_quiet_carry]
set toggle_n [new_net eco1_quiet_toggle_n]
set top_next [new_net eco1_quiet_count9_next]
set top_n [new_net eco1_quiet_count9_n]
set end_n [new_net eco1_quiet_end_n]

attach $carry_gate A $low_full_n
attach $carry_gate B $count_msb_n
attach $carry_gate Y $carry
attach $toggle_gate A $top_n
attach $toggle_gate B $carry
attach $toggle_gate Y $toggle_n
attach $next_gate A $core_reset
attach $next_gate B $toggle_n
attach $next_gate Y $top_next
attach $end_gate A $carry
attach $end_gate B $toggle_n
attach $end_gate Y $end_n
attach $quiet_end B3 $end_n

# The new flop joins the counter's gated clock and its scan chain, between
# bit 8 and the flop that followed it.
attach $count_top CLK $count_clock
attach $count_top D $top_next
attach $count_top QN $top_n
attach $count_top SE $count_scan_en
attach $count_top SI $count_msb_n
attach $chain_next SI $top_n

# ID bit 0: the spare AOI21 takes over the read gate's output. It gives
# (mapped read) and (other sources low or index 0). The old gate keeps its
# inputs and drives nothing.
set read_out [$read_gate findITerm Y]
$read_out disconnect
attach $id_gate A1 $read_other_n
attach $id_gate A2 $index_zero_n
attach $id_gate B $read_off
attach $id_gate Y $read_bit_next

dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Routing of the changed nets
dict for {name value} $::touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
global_connect

# Cells after the change
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  if { $master != [[$inst getMaster] getName] } {
    incr resized
  }
  if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    incr moved
  }
}
dict for {name entry} $before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
set net_report [open $::env(REPORTS_DIR)/eco1_nets.txt w]
foreach name [lsort [dict keys $::touched]] {
  puts $net_report $name
}
close $net_report
utl::info FLW 970 [format "ECO1: %d cells added, %d removed, %d moved, %d resized, %d nets routed again, %d antenna violations" \
  $added $removed $moved $resized [dict size $::touched] $antenna_violations]
if { $added + $removed + $moved + $resized > 0 } {
  utl::error FLW 971 "The ECO changed the base layers."
}

# Timing on the extracted block, overall and on the new paths
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slack "After the ECO"
set path_report $::env(REPORTS_DIR)/eco1_paths.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_nets eco1_quiet_carry] \
    -format full_clock_expanded >> $path_report
  report_checks -corner $corner -path_delay min -to [get_pins [$count_top getName]/D] \
    -format full_clock_expanded >> $path_report
  report_checks -corner $corner -path_delay max -to [get_pins [$count_top getName]/D] \
    -format full_clock_expanded >> $path_report
  report_checks -corner $corner -path_delay min -to [get_pins [$chain_next getName]/SI] \
    -format full_clock_expanded >> $path_report
  report_checks -corner $corner -path_delay max -to [get_pins [$read_bit getName]/D] \
    -format full_clock_expanded >> $path_report
  report_checks -corner $corner -path_delay min -to [get_pins [$read_bit getName]/D] \
    -format full_clock_expanded >> $path_report
}

# Scan chains as they now run, for the scan shift check
# Each is traced from its scan_in port through scan inputs and the buffers,
# inverters and delay cells that repair put on the way.
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" || [string match scan_out_buffer_* [$inst getName]] } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set chain_count [llength [get_ports scan_in*]]
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 972 "[$net getName] reaches [llength $loads] scan inputs."
    }
    set next [lindex $loads 0]
    if { [$next getName] == "scan_out_buffer_$index" } {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  puts $chain_report [format "%-6d %-9s %6d  %-40s %s" $index \
    [expr { $index < 16 ? "clk_core" : "clk_reg" }] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_report

lappend endpoints [get_pins [$count_top getName]/D]
set slack_report [open $::env(REPORTS_DIR)/eco1_slack.txt w]
puts $slack_report [format "%-40s %-6s %-5s %10s %10s" endpoint corner check release_ps eco_ps]
foreach pin $endpoints {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set key [list [get_full_name $pin] $corner $delay]
      set before [expr { [dict exists $slack_before $key] ? [dict get $slack_before $key] : "-" }]
      puts $slack_report [format "%-40s %-6s %-5s %10s %10s" [get_full_name $pin] $corner \
        [expr { $delay == "max" ? "setup" : "hold" }] $before [endpoint_slack $pin $corner $delay]]
    }
  }
}
close $slack_report

# Clock arrival at the counter's flops, the new one among them: the latest
# (slow corner) and the earliest (fast corner)
set arrival_report [open $::env(REPORTS_DIR)/eco1_clock_arrival.txt w]
puts $arrival_report [format "%-40s %10s %10s" sink late_ps early_ps]
foreach pin [get_pins -of_objects [get_nets [$count_clock getName]]] {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  puts $arrival_report [format "%-40s %10.1f %10.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $arrival_report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
