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

# Pins that keep the layers of a reference outline
# With PIN_REFERENCE_CORE_HEIGHT, each west and east pin keeps the layer that
# the spreading above gives it on a core of that height with the M6 straps of
# PIN_REFERENCE_M6_STRAPS, the same core edge and the same tracks, and the
# pins keep their order along the edge.

# Every step-th track of a layer from low to high, continued past the
# block's own grid at the grid's pitch
proc reference_slots { block layer_name low high step } {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  set coords [$grid getGridY]
  set origin [expr { double([lindex $coords 0]) / $dbu }]
  set pitch [expr { double([lindex $coords 1] - [lindex $coords 0]) / $dbu }]
  set slots {}
  set count 0
  for { set i 0 } { $origin + $i * $pitch <= $high + 1e-9 } { incr i } {
    set um [expr { $origin + $i * $pitch }]
    if { $um < $low } {
      continue
    }
    if { $count % $step == 0 } {
      lappend slots [expr { round($um * $dbu) / double($dbu) }]
    }
    incr count
  }
  return $slots
}

# The layer of each pin of each zone, south to north, on the reference, whose
# zone bounds follow the west edge's pin counts as above
proc reference_layers { block pins_by_zone bound_zones total core_ly height } {
  set core_uy [expr { $core_ly + $height }]
  set m4 [reference_slots $block M4 $core_ly $core_uy 2]
  set m6 [clear_of_straps [reference_slots $block M6 $core_ly $core_uy 2] $core_ly $::env(PIN_REFERENCE_M6_STRAPS)]
  set layers {}
  set placed_count 0
  set low $core_ly
  foreach names $pins_by_zone bound_names $bound_zones {
    incr placed_count [llength $bound_names]
    set high [expr { $core_ly + $height * $placed_count / $total }]
    set zone {}
    foreach slot [zone_slots $m4 $m6 $low $high [llength $names]] {
      lappend zone [lindex $slot 1]
    }
    lappend layers $zone
    set low $high
  }
  return $layers
}

proc place_side_keeping_layers { pins_by_zone layers_by_zone zone_bounds m4_slots m6_slots x } {
  foreach names $pins_by_zone layers $layers_by_zone bounds $zone_bounds {
    lassign $bounds low high
    set count [llength $names]
    foreach layer {M4 M6} slots [list $m4_slots $m6_slots] {
      set inside($layer) {}
      foreach y $slots {
        if { $y >= $low && $y < $high } {
          lappend inside($layer) $y
        }
      }
    }
    # Latest place of each pin: from the zone's top down, each pin takes the
    # highest slot of its layer below the pin above it.
    set latest {}
    set above 1e9
    for { set k [expr { $count - 1 }] } { $k >= 0 } { incr k -1 } {
      set y {}
      foreach slot [lreverse $inside([lindex $layers $k])] {
        if { $slot < $above } {
          set y $slot
          break
        }
      }
      if { $y == {} } {
        utl::error FLW 927 "A zone of $count pins has too few slots of its pins' layers, at pin [lindex $names $k]."
      }
      set latest [linsert $latest 0 $y]
      set above $y
    }
    # From the bottom up, each pin takes the first slot of its layer at or
    # above its even share of the zone and above the pin before it, but no
    # later than its latest place, so that the pins above keep their slots.
    set previous -1e9
    for { set k 0 } { $k < $count } { incr k } {
      set layer [lindex $layers $k]
      set target [expr { max($previous + 1e-6, $low + ($k + 0.5) * ($high - $low) / $count) }]
      set y [lindex $latest $k]
      foreach slot $inside($layer) {
        if { $slot >= $target } {
          set y [expr { min($slot, $y) }]
          break
        }
      }
      if { $y <= $previous } {
        utl::error FLW 928 "No $layer slot is left above [format %.3f $previous] um for pin [lindex $names $k]."
      }
      place_pin -pin_name [lindex $names $k] -layer $layer -location [list $x $y] -force_to_die_boundary
      set previous $y
    }
  }
}

if { [info exists ::env(PIN_REFERENCE_CORE_HEIGHT)] } {
  # The reference's layers come in runs, such as the M4 pins beside each M6
  # strap, that need about the reference's own height at two tracks a pin.
  # On a shorter edge, M6 pins may therefore take neighbouring tracks.
  set m6_slots [clear_of_straps [track_slots $block M6 y $core_ly $core_uy 1] $core_ly $::env(PDN_M6_STRAPS)]
  foreach side {west east} x [list 0.0 $die_width] {
    set pins [set ${side}_pins]
    set layers [reference_layers $block $pins $west_pins $west_total $core_ly $::env(PIN_REFERENCE_CORE_HEIGHT)]
    foreach names $pins zone $layers {
      if { [llength $names] != [llength $zone] } {
        utl::error FLW 929 "The reference gives [llength $zone] layers for a zone of [llength $names] pins."
      }
    }
    place_side_keeping_layers $pins $layers $zone_bounds $m4_slots $m6_slots $x
  }
} else {
  place_side $west_pins $zone_bounds $m4_slots $m6_slots 0.0
  place_side $east_pins $zone_bounds $m4_slots $m6_slots $die_width
}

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
