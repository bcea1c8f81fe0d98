source [file dirname [info script]]/settings.tcl

# wires at each north-south cut, by horizontal layer and by height band, from the global route guides
# of a placed or routed stage, against the tracks of that layer and band
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [$block getTech]

# bands: the pass-through band, the rest of the bank row, and the upper region
set band_top [m6_band_top]
set row_top 0
foreach inst [south_macros] {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set bands [list [list band [$core yMin] $band_top] [list row $band_top $row_top] [list upper $row_top [$core yMax]]]
if {$row_top <= $band_top} {
  set bands [list [list band [$core yMin] $band_top] [list upper $band_top [$core yMax]]]
}

set layers {M2 M4 M6}
set cut_step 2.0
set step [expr {round($cut_step * $dbu)}]
set report [open $build_dir/$stage.cuts.rpt w]
puts $report [format "%-8s %-6s %6s %8s %8s %8s" cut_x band layer tracks wires usage]
set busiest {}
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $layer} {
        set box [$guide getBox]
        lappend spans [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach band $bands {
    lassign $band name low high
    set tracks 0
    foreach grid [$block getTrackGrids] {
      if {[$grid getTechLayer] eq $layer} {
        foreach y [$grid getGridY] {
          if {$y >= $low && $y < $high} {
            incr tracks
          }
        }
      }
    }
    set worst 0
    set worst_x 0
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set wires 0
      foreach span $spans {
        lassign $span lx ux y
        if {$lx < $x && $x < $ux && $y >= $low && $y < $high} {
          incr wires
        }
      }
      puts $report [format "%-8.1f %-6s %6s %8d %8d %7.1f%%" [expr {double($x) / $dbu}] $name $layer_name $tracks $wires \
        [expr {100.0 * $wires / max($tracks, 1)}]]
      if {$wires > $worst} {
        set worst $wires
        set worst_x $x
      }
    }
    set line [format "cuts: %s %s, %d tracks, busiest %d wires (%.1f%%) at x %.1f um" $name $layer_name $tracks $worst \
      [expr {100.0 * $worst / max($tracks, 1)}] [expr {double($worst_x) / $dbu}]]
    puts $line
    puts $report $line
  }
}
close $report
