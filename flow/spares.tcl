set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# keep-outs: macros with their halo, each macro's pin channel, and the pass-through fences
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  lappend keepouts [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]

  # the channel lies along the edge that the macro's signal pins face
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set nearest [lindex [lsort -integer -index 1 [list [list west [expr {$x - $lx}]] [list east [expr {$ux - $x}]] \
      [list south [expr {$y - $ly}]] [list north [expr {$uy - $y}]]]] 0 0]
    dict incr sides $nearest
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
  set width [expr {round(([[$inst getMaster] getName] eq "fakeram7_64x256" ? $frame_channel : $pair_channel) * $dbu)}]
  switch $side {
    west {lappend keepouts [list [expr {$lx - $width}] $ly $lx $uy]}
    east {lappend keepouts [list $ux $ly [expr {$ux + $width}] $uy]}
    south {lappend keepouts [list $lx [expr {$ly - $width}] $ux $ly]}
    north {lappend keepouts [list $lx $uy $ux [expr {$uy + $width}]]}
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}

# island layout: cells in rows of at most spare_island_width, west to east
set kinds [concat $spare_gates [list $spare_flop $spare_tie_high $spare_tie_low]]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set row_limit [expr {round($spare_island_width * $dbu)}]
set layout {}
set x 0
set row 0
set island_width 0
foreach kind $kinds {
  set master [$db findMaster $kind$spare_suffix]
  if {$master eq "NULL"} {
    error "spares: no master $kind$spare_suffix"
  }
  if {$x > 0 && $x + [$master getWidth] > $row_limit} {
    set x 0
    incr row
  }
  lappend layout [list $kind $master $x [expr {$row * $row_height}]]
  incr x [$master getWidth]
  set island_width [expr {max($island_width, $x)}]
}
set island_height [expr {($row + 1) * $row_height}]

proc island_free {lx ly ux uy} {
  set core $::core
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$lx < $bx1 && $bx0 < $ux && $ly < $by1 && $by0 < $uy} {
      return 0
    }
  }
  return 1
}

# grid over the core; each cell gets one island, at the free place nearest its centre
# Places are tried on a half-micron lattice within the grid cell and snapped to rows and sites.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round($core_height / ($spare_pitch * $dbu)))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set step [expr {$dbu / 2}]
set islands 0
set spare_cells 0
set spare_area 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
    set cell_lx [expr {[$core xMin] + $column * $pitch_x}]
    set cell_ly [expr {[$core yMin] + $grid_row * $pitch_y}]
    set centre_x [expr {$cell_lx + $pitch_x / 2}]
    set centre_y [expr {$cell_ly + $pitch_y / 2}]
    set best {}
    set best_distance {}
    for {set x $cell_lx} {$x + $island_width <= $cell_lx + $pitch_x} {incr x $step} {
      for {set y $cell_ly} {$y + $island_height <= $cell_ly + $pitch_y} {incr y $step} {
        set snap_x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set snap_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        set distance [expr {abs($snap_x + $island_width / 2 - $centre_x) + abs($snap_y + $island_height / 2 - $centre_y)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        if {[island_free $snap_x $snap_y [expr {$snap_x + $island_width}] [expr {$snap_y + $island_height}]]} {
          set best [list $snap_x $snap_y]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best island_x island_y

    # cells and the island's tie nets
    set prefix [string map {* ""} $spare_pattern][format "x%02d_y%02d" $column $grid_row]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach entry $layout {
      lassign $entry kind master offset_x offset_y
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]]
      $inst setLocation [expr {$island_x + $offset_x}] [expr {$island_y + $offset_y}]
      $inst setPlacementStatus PLACED
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {$kind eq $spare_tie_high} {
        [$inst getFirstOutput] connect $high
      } elseif {$kind eq $spare_tie_low} {
        [$inst getFirstOutput] connect $low
      }
    }

    # inputs tied, gates and tie nets held
    foreach entry $layout {
      lassign $entry kind
      set inst [$block findInst ${prefix}_[string tolower $kind]]
      set high_pins [expr {[dict exists $spare_high_pins $kind] ? [dict get $spare_high_pins $kind] : {}}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in $high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      # A dont_touch flop stops the tree builder, so the flop alone is left free. The timer carries the
      # tie cells' constants, so with its clock and data tied it has no endpoint and no repair reaches it.
      if {$kind ne $spare_flop} {
        $inst setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr islands
  }
}
if {$islands == 0} {
  error "spares: no grid cell has room for an island"
}
puts [format "spares: %d islands on a %d by %d grid of %.1f x %.1f um, %d cells, %.1f um2" \
  $islands $columns $rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $spare_cells $spare_area]
