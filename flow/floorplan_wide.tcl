# Macro places of the derivative, sourced by floorplan.tcl under FLOW_FLOORPLAN=wide.
# Two bank units stand on the south edge, each the set-0 and set-1 macros of one pair facing a shared
# channel. The units are 84 um of the core's 128.5 um, so the frame macro and the score pair take the
# rest of the height beside them.

set centre_x [expr {$core_lx + $core_width / 2}]

# The loader gap is at least the south pin row (prm_* with fab_clk and fab_rst_n) with a halo on each
# side, so that no stream pin ends under a macro, and wide enough for the loader at its density.
set south_pins 0
foreach bterm [$block getBTerms] {
  if {[string match prm_* [$bterm getName]] || [lsearch -exact {fab_clk fab_rst_n} [$bterm getName]] >= 0} {
    incr south_pins
  }
}
set pin_row [expr {($south_pins - 1) * $south_pin_pitch}]
set loader_gap [expr {max($loader_gap, $pin_row + 2 * $macro_halo)}]
puts [format "floorplan: south pin row %.2f um, loader gap %.2f um" $pin_row $loader_gap]

set frame [lindex $frame 0]
set frame_width [um [[$frame getMaster] getWidth]]
set frame_height [um [[$frame getMaster] getHeight]]
set scores [lsort -command by_name $scores]
set score_width [um [[[lindex $scores 0] getMaster] getWidth]]
set score_height [um [[[lindex $scores 0] getMaster] getHeight]]
# place_macro snaps the pins to tracks, which can lift a macro flush with the top past the core
set top_y [expr {$core_uy - $score_height - 0.1}]

switch $wide_arrangement {
  centre {
    # units flush with the loader gap, fences just outside them, the frame macro at the top of the
    # centre over the loader and the score pair at the north-east corner
    set unit_lx [list [expr {$centre_x - $loader_gap / 2 - $unit_width}] [expr {$centre_x + $loader_gap / 2}]]
    set fence_centre [list \
      [expr {[lindex $unit_lx 0] - $fence_gap / 2}] \
      [expr {[lindex $unit_lx 1] + $unit_width + $fence_gap / 2}]]
    set frame_y [expr {$core_uy - $frame_height - 0.1}]
    set score_places [list \
      [list [expr {$core_ux - 2 * $score_width - $pair_channel}] $top_y MY] \
      [list [expr {$core_ux - $score_width}] $top_y R0]]
  }
  ends {
    # The supply mesh's M8 straps end on a via where a core M5 strap meets the east edge, and the grid
    # fills the channel over the frame macro with short straps, so the block's supply pins follow the
    # macros at the east edge and the frame macro's place. To keep release 1.0's supply pins, the score
    # macros stand one over the other on the east edge, where the released bank and score macros stood,
    # and the frame macro where the released floorplan put it. The west unit is flush with the west
    # edge and the east unit beside the score macros.
    set unit_lx [list $core_lx [expr {$core_ux - $score_width - 2 * $macro_halo - $unit_width}]]
    set fence_centre [list \
      [expr {($core_lx + $unit_width + $centre_x - $loader_gap / 2) / 2}] \
      [expr {($centre_x + $loader_gap / 2 + [lindex $unit_lx 1]) / 2}]]
    set upper_ly [expr {$core_ly + $band_height + $macro_halo + $strip_height}]
    set frame_y [expr {$upper_ly + ($core_uy - $upper_ly - $frame_height) / 2}]
    set score_places [list \
      [list [expr {$core_ux - $score_width}] $core_ly R0] \
      [list [expr {$core_ux - $score_width}] $top_y R0]]
  }
}
set fence_lx [expr {[lindex $fence_centre 0] - $fence_gap / 2}]
set fence_ux [expr {[lindex $fence_centre 1] + $fence_gap / 2}]
if {$fence_lx < $core_lx || $fence_ux > $core_ux || [lindex $unit_lx 0] + $unit_width > $centre_x - $loader_gap / 2} {
  error "floorplan: the units, fences and loader gap do not fit the core width"
}
puts [format "floorplan: arrangement %s, units at x %.2f and %.2f, %.2f um wide, fences at x %.2f and %.2f" \
  $wide_arrangement {*}$unit_lx $unit_width {*}$fence_centre]

place_units $unit_lx
set bank_row_top [expr {$core_ly + $bank_height + $macro_halo}]

# The capture registers, their clock gate and the pairs' address registers are held to their unit's
# channel above the band. Left free, the placer pulls the capture registers out towards the lanes, and
# held anywhere in the channel it puts them beside the read pins, and either way the read words cross
# the inner macro on M6 within the band. Above it they rise in the channel first. Other cells may
# share the channel.
foreach patterns $channel_cells x $unit_lx side {west east} {
  set region [odb::dbRegion_create $block channel_$side]
  $region setRegionType INCLUSIVE
  set channel_lx [expr {$x + $bank_width + $macro_halo}]
  set channel_ux [expr {$x + $bank_width + $pair_channel - $macro_halo}]
  odb::dbBox_create $region [dbu $channel_lx] [dbu [expr {$core_ly + $band_height + $macro_halo}]] \
    [dbu $channel_ux] [dbu [expr {$core_ly + $bank_height}]]
  set group [odb::dbGroup_create $region channel_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [inst_name $inst]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "floorplan: channel of the %s unit at x %.2f to %.2f, %d cells" $side $channel_lx $channel_ux $members]
}

# frame macro with its pins west
place_at $frame [expr {$centre_x - $frame_width / 2}] $frame_y R0
foreach score $scores place $score_places {
  place_at $score {*}$place
}
