# Spare cells for metal-only fixes, placed after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT_TAG)

# Cells of one cluster, with their counts
# The library has no 2:1 mux, so an AO22 and one of the inverters make one.
# The flop is the scan swap's SDFH.
set cluster_cells {
  NAND2x1 2 NOR2x1 2 INVx1 2 INVx3 1 BUFx2 1 BUFx4f 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 2
}

# 48 clusters of 16 are about 1% of the placed cells.
set cluster_count 48
set tile_columns 8
set tile_rows 6
set bin_um 2.7
set cluster_rows 4

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set tile_width [expr { $core_width / $tile_columns }]
set tile_height [expr { $core_height / $tile_rows }]
set bin_columns [expr { int(ceil($core_width / $bin_um)) }]
set bin_rows [expr { int(ceil($core_height / $bin_um)) }]

set grid [list $core_x0 $core_y0 $bin_um $bin_columns $bin_rows]

proc bin_of { grid x y } {
  lassign $grid x0 y0 size columns rows
  return [list [expr { min(int(($x - $x0) / $size), $columns - 1) }] [expr { min(int(($y - $y0) / $size), $rows - 1) }]]
}

# Masters and the cluster's area
set masters {}
set cluster_area 0.0
foreach {name count} $cluster_cells {
  set master [$db findMaster ${name}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    utl::error FLW 945 "The library has no ${name}_ASAP7_75t_$vt for the spare cells."
  }
  for { set k 0 } { $k < $count } { incr k } {
    lappend masters $master
  }
  set cluster_area [expr { $cluster_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set tie_master "NULL"
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] == "CORE_TIELOW" && [string match *_$vt [$master getName]] } {
      set tie_master $master
    }
  }
}
if { $tie_master == "NULL" } {
  utl::error FLW 949 "The library has no tie-low cell of the $vt flavour."
}
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getIoType] == "OUTPUT" } {
    set tie_pin [$mterm getName]
  }
}

# Free area
# Each bin of 2.7 um holds the row area under it less the cells that global
# placement left there, taken whole at their centres. Areas are counted in
# thousandths of a um2, since dict incr takes integers only.
set row_area [dict create]
set used_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set x0 [expr { double([$box xMin]) / $dbu }]
  set x1 [expr { double([$box xMax]) / $dbu }]
  set height [expr { double([$box dy]) / $dbu }]
  for { set x [expr { $core_x0 + floor(($x0 - $core_x0) / $bin_um) * $bin_um }] } { $x < $x1 } \
      { set x [expr { $x + $bin_um }] } {
    set overlap [expr { min($x + $bin_um, $x1) - max($x, $x0) }]
    if { $overlap > 0 } {
      dict incr row_area [bin_of $grid [expr { $x + $bin_um / 2 }] $y] [expr { round($overlap * $height * 1000) }]
    }
  }
}

set obstacles [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  dict incr used_area [bin_of $grid $x $y] [expr { round([$master getWidth] * [$master getHeight] * 1000.0 / $dbu / $dbu) }]
  if { [$inst isFixed] } {
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  } elseif { [$master getType] == "CORE" } {
    lappend logic [list $x $y]
  }
}

# Clusters per tile
# A tile gets clusters in proportion to the logic cells in it, by largest
# remainder, and a tile with several splits its cells into equal groups
# along its long side, one cluster at the centre of each.
set tiles [dict create]
foreach cell $logic {
  lassign $cell x y
  set column [expr { min(int(($x - $core_x0) / $tile_width), $tile_columns - 1) }]
  set row [expr { min(int(($y - $core_y0) / $tile_height), $tile_rows - 1) }]
  dict lappend tiles [list $column $row] $cell
}
set shares {}
set given 0
dict for {tile cells} $tiles {
  set share [expr { double($cluster_count) * [llength $cells] / [llength $logic] }]
  set whole [expr { int($share) }]
  lappend shares [list $tile $whole [expr { $share - $whole }]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for { set k 0 } { $given < $cluster_count } { incr k } {
  lset shares $k 1 [expr { [lindex $shares $k 1] + 1 }]
  incr given
}

set targets {}
foreach entry [lsort -index 0 $shares] {
  lassign $entry tile count
  if { $count == 0 } {
    continue
  }
  set cells [lsort -real -index [expr { $tile_width >= $tile_height ? 0 : 1 }] [dict get $tiles $tile]]
  set total [llength $cells]
  for { set k 0 } { $k < $count } { incr k } {
    set group [lrange $cells [expr { $k * $total / $count }] [expr { ($k + 1) * $total / $count - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $group {
      set sum_x [expr { $sum_x + [lindex $cell 0] }]
      set sum_y [expr { $sum_y + [lindex $cell 1] }]
    }
    lappend targets [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }] $total]
  }
}

# Bin of each cluster
# The emptiest bin within 8 um of the target that is all rows, has room for
# twice the cluster and touches no other cluster's bin, or else the nearest
# such bin
set bin_area [expr { round($bin_um * $bin_um * 1000) }]
set taken [dict create]
set placed_bins {}
foreach target $targets {
  lassign $target x y
  set best {}
  set best_score 1e9
  for { set column 0 } { $column < $bin_columns } { incr column } {
    for { set row 0 } { $row < $bin_rows } { incr row } {
      set bin [list $column $row]
      if { [dict exists $taken $bin] || ![dict exists $row_area $bin] } {
        continue
      }
      set room [expr { [dict get $row_area $bin] - ([dict exists $used_area $bin] ? [dict get $used_area $bin] : 0) }]
      if { [dict get $row_area $bin] < 0.99 * $bin_area || $room < 2000 * $cluster_area } {
        continue
      }
      set distance [expr { hypot($core_x0 + ($column + 0.5) * $bin_um - $x, $core_y0 + ($row + 0.5) * $bin_um - $y) }]
      set score [expr { $distance <= 8.0 ? -$room : $distance }]
      if { $score < $best_score } {
        set best $bin
        set best_score $score
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 946 [format "No free bin for a spare cluster near (%.1f, %.1f)." $x $y]
  }
  lassign $best column row
  for { set dx -1 } { $dx <= 1 } { incr dx } {
    for { set dy -1 } { $dy <= 1 } { incr dy } {
      dict set taken [list [expr { $column + $dx }] [expr { $row + $dy }]] 1
    }
  }
  lappend placed_bins [concat $best $target]
}

# Cells of one row, centred on the bin and pushed right past any fixed cell.
# Returns the row's fixed spans with the new cells.
proc place_in_row { row insts centre_x blocked } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set run 0
  foreach inst $insts {
    incr run [[$inst getMaster] getWidth]
  }
  set x [expr { $origin + round((round($centre_x * $dbu) - $run / 2 - $origin) / double($site)) * $site }]
  set x [expr { max($x, [$box xMin]) }]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while { $moved } {
      set moved 0
      foreach span $blocked {
        lassign $span x0 x1
        if { $x < $x1 && $x0 < $x + $width } {
          set x [expr { $origin + int(ceil(($x1 - $origin) / double($site))) * $site }]
          set moved 1
        }
      }
    }
    if { $x + $width > [$box xMax] } {
      utl::error FLW 947 "Spare cell [$inst getName] runs past the end of row [$row getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend blocked [list $x [expr { $x + $width }]]
    set x [expr { $x + $width }]
  }
  return $blocked
}

# Clusters
# Every input is tied low by the cluster's own tie cell. Outputs stay open.
# Gates, tie cells and tie nets are kept from repair, but the flops are
# left free, because the tree builder stops on a dont_touch register.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-8s %8s %8s %8s  %s" cluster x_um y_um cells tile_logic]
set spares 0
set index 0
foreach entry $placed_bins {
  lassign $entry column row target_x target_y tile_logic
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm $tie_pin] connect $tie_net
  set insts [list $tie]
  set counts [dict create]
  foreach master $masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set number [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
    dict set counts $kind [expr { $number + 1 }]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    if { ![$master isSequential] } {
      $inst setDoNotTouch 1
    }
    lappend insts $inst
    incr spares
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  # The widest cells first, each into the row with the least so far, on the
  # rows nearest the bin's middle
  set lines [lrepeat $cluster_rows {}]
  set widths [lrepeat $cluster_rows 0]
  foreach inst [lsort -command { apply {{a b} { expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }}} } $insts] {
    set line 0
    for { set k 1 } { $k < $cluster_rows } { incr k } {
      if { [lindex $widths $k] < [lindex $widths $line] } {
        set line $k
      }
    }
    lset lines $line [concat [lindex $lines $line] $inst]
    lset widths $line [expr { [lindex $widths $line] + [[$inst getMaster] getWidth] }]
  }

  set centre_x [expr { $core_x0 + ($column + 0.5) * $bin_um }]
  set centre_y [expr { $core_y0 + ($row + 0.5) * $bin_um }]
  set bin_rows_here {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if { [$box xMin] <= round($centre_x * $dbu) && round($centre_x * $dbu) <= [$box xMax] } {
      lappend bin_rows_here [list [expr { abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y) }] $candidate]
    }
  }
  set nearest [lrange [lsort -real -index 0 $bin_rows_here] 0 [expr { $cluster_rows - 1 }]]
  set nearest [lsort -command { apply {{a b} { expr { [[[lindex $a 1] getBBox] yMin] - [[[lindex $b 1] getBBox] yMin] }}} } $nearest]
  foreach slot $nearest line $lines {
    set y [[[lindex $slot 1] getBBox] yMin]
    set blocked [expr { [dict exists $obstacles $y] ? [dict get $obstacles $y] : {} }]
    dict set obstacles $y [place_in_row [lindex $slot 1] $line $centre_x $blocked]
  }

  puts $report [format "%-8s %8.2f %8.2f %8d  %d" $prefix $centre_x $centre_y [llength $insts] $tile_logic]
  incr index
}
close $report

global_connect
utl::info FLW 948 "Placed $spares spare cells and $index tie cells in $index clusters, near the logic of each tile."
