# Block pins by edge

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# Port bits of one bus, lowest bit first
proc bus_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == $base } {
      lappend bits [list -1 $name]
    } elseif { [regexp "^$base\\\[(\\d+)\\\]$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { $bits == {} } {
    utl::error FLW 920 "No port named $base."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc expand_buses { block bases } {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_bits $block $base]
  }
  return $names
}

# Track positions of a layer across an edge, every step-th track
proc track_slots { block layer_name axis low high step } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set coords [expr { $axis == "y" ? [$grid getGridY] : [$grid getGridX] }]
  set slots {}
  set count 0
  foreach coord $coords {
    set um [expr { double($coord) / $dbu }]
    if { $um < $low || $um > $high } {
      continue
    }
    if { $count % $step == 0 } {
      lappend slots $um
    }
    incr count
  }
  return $slots
}

# Slots that stay 0.1 um clear of a layer's supply straps, which run to the
# core's edge on the same tracks. A strap's offset is that of its centre.
proc clear_of_straps { slots core_edge straps } {
  lassign $straps width spacing pitch offset
  set span [expr { 2 * $width + $spacing }]
  set clear {}
  foreach coord $slots {
    set phase [expr { fmod($coord - $core_edge - $offset + $width / 2.0 + 0.1, $pitch) }]
    if { $phase < 0 } {
      set phase [expr { $phase + $pitch }]
    }
    if { $phase > $span + 0.2 } {
      lappend clear $coord
    }
  }
  return $clear
}

# West and east slots: every second M4 and M6 track along the core's height
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set m4_slots [track_slots $block M4 y $core_ly $core_uy 2]
set m6_slots [clear_of_straps [track_slots $block M6 y $core_ly $core_uy 2] $core_ly $::env(PDN_M6_STRAPS)]

# Zones, south to north
# The pass-through takes the middle zone on both edges with the same slots,
# so bit i of each direction enters and leaves the block at the same height.
set west_zones {
  {m2s_birsp_crd m2s_birsp_valid m2s_birsp_data m2s_req_crd m2s_req_valid m2s_req_data
   s2m_drs_crd s2m_drs_valid s2m_drs_tag}
  {dp_s2m_in dp_m2s_out}
  {s2m_ndr_crd s2m_ndr_valid s2m_ndr_data s2m_bisnp_crd s2m_bisnp_valid s2m_bisnp_data}
}
set east_zones {
  {snp_rsp_ready snp_rsp_valid snp_rsp_data snp_req_ready snp_req_valid snp_req_data}
  {dp_s2m_out dp_m2s_in}
  {host_req_rd_ready host_req_wr_ready host_req_valid host_req_data}
}

set west_pins {}
foreach zone $west_zones {
  lappend west_pins [expand_buses $block $zone]
}
set east_pins {}
foreach zone $east_zones {
  lappend east_pins [expand_buses $block $zone]
}
if { [llength [lindex $west_pins 1]] != [llength [lindex $east_pins 1]] } {
  utl::error FLW 921 "The pass-through has different widths on the west and east edges."
}

# Zone heights follow the west edge's pin counts, the fuller of the two.
set west_total 0
foreach zone $west_pins {
  incr west_total [llength $zone]
}
set zone_bounds {}
set zone_low $core_ly
set placed_count 0
foreach zone $west_pins {
  incr placed_count [llength $zone]
  set zone_high [expr { $core_ly + ($core_uy - $core_ly) * $placed_count / $west_total }]
  lappend zone_bounds [list $zone_low $zone_high]
  set zone_low $zone_high
}

# Half of each zone's pins go on M4 and half on M6, spread over the zone.
proc zone_slots { m4_slots m6_slots low high count } {
  set chosen {}
  foreach layer {M4 M6} slots [list $m4_slots $m6_slots] share [list [expr { ($count + 1) / 2 }] [expr { $count / 2 }]] {
    set inside {}
    foreach y $slots {
      if { $y >= $low && $y < $high } {
        lappend inside $y
      }
    }
    if { $share > [llength $inside] } {
      utl::error FLW 923 "A zone of $count pins has only [llength $inside] $layer slots."
    }
    for { set k 0 } { $k < $share } { incr k } {
      lappend chosen [list [lindex $inside [expr { int(($k + 0.5) * [llength $inside] / $share) }]] $layer]
    }
  }
  return [lsort -real -index 0 $chosen]
}

proc place_side { pins_by_zone zone_bounds m4_slots m6_slots x } {
  foreach names $pins_by_zone bounds $zone_bounds {
    lassign $bounds low high
    foreach name $names slot [zone_slots $m4_slots $m6_slots $low $high [llength $names]] {
      lassign $slot y layer
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
  }
}

place_side $west_pins $zone_bounds $m4_slots $m6_slots 0.0
place_side $east_pins $zone_bounds $m4_slots $m6_slots $die_width

# North edge on M5
# No pin lands over the north-west macros. clk_core enters after
# reg_addr[13], which is the centre of bih's north edge, and keeps that place
# in the order on every outline, so that a derivative's pins keep bih's order.
set north_keepout 0.0
foreach macro [macro_plan $block] {
  lassign $macro inst x y orient width height
  if { $y + $height > $core_uy - 0.01 } {
    set north_keepout [expr { max($north_keepout, $x + $width + 4.0) }]
  }
}
set core_ux [expr { double([$core xMax]) / $dbu }]
set north_pins [expand_buses $block {rst_reg_n clk_reg reg_req reg_write reg_addr reg_wdata
  reg_ack reg_rdata rst_core_n scan_en scan_in scan_out}]
set core_lx [expr { double([$core xMin]) / $dbu }]
set slots [clear_of_straps [track_slots $block M5 x $north_keepout [expr { $core_ux - 4.0 }] 4] \
  $core_lx $::env(PDN_M5_STRAPS)]
set north_pins [linsert $north_pins [expr { [lsearch -exact $north_pins {reg_addr[13]}] + 1 }] clk_core]
set count [llength $north_pins]
if { $count > [llength $slots] } {
  utl::error FLW 924 "The north edge has [llength $slots] slots for $count pins."
}
for { set k 0 } { $k < $count } { incr k } {
  set x [lindex $slots [expr { int(($k + 0.5) * [llength $slots] / $count) }]]
  place_pin -pin_name [lindex $north_pins $k] -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 925 "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]."
}
utl::info FLW 926 "Placed [llength [$block getBTerms]] pins."
