# Macro places of the compact derivative, sourced by floorplan.tcl under FLOW_FLOORPLAN=compact.
# The released arrangement made narrower: the loader takes what the units and fences leave of the core's
# width, and the floorplan stops where that gap cannot hold the south pin row or the loader.

set centre_x [expr {$core_lx + $core_width / 2}]
set loader_gap [expr {$core_width - 4 * $unit_width - 2 * $fence_gap}]

# loader region
set south_pins 0
foreach bterm [$block getBTerms] {
  if {[string match prm_* [$bterm getName]] || [lsearch -exact {fab_clk fab_rst_n} [$bterm getName]] >= 0} {
    incr south_pins
  }
}
set pin_row [expr {($south_pins - 1) * $south_pin_pitch}]
if {$loader_gap < $pin_row + 2 * $macro_halo} {
  error [format "floorplan: a loader gap of %.2f um cannot hold the south pin row of %.2f um with its halos" \
    $loader_gap $pin_row]
}
set loader_region_height [expr {$bank_height + $macro_halo + $loader_strip_height}]
set loader_fill [expr {$loader_area / ($loader_gap * $loader_region_height)}]
if {$loader_fill > $loader_density} {
  error [format "floorplan: the loader fills %.1f%% of its region (%.2f x %.2f um), more than %.0f%%" \
    [expr {100 * $loader_fill}] $loader_gap $loader_region_height [expr {100 * $loader_density}]]
}
puts [format "floorplan: loader region %.2f x %.2f um at %.1f%%, south pin row %.2f um" \
  $loader_gap $loader_region_height [expr {100 * $loader_fill}] $pin_row]

# bank row
lassign [units_around_gap $loader_gap] unit_lx fence_centre
puts [format "floorplan: arrangement %s, loader gap %.2f um, fence gaps %.2f um, units %.2f um" \
  $compact_arrangement $loader_gap [expr {[lindex $unit_lx 1] - $core_lx - $unit_width}] $unit_width]
place_units $unit_lx

# upper region: frame macro at the centre with its pins west, centred in the rows above the strip or flush
# with the north edge; score pair at the north-east corner
set frame [lindex $frame 0]
set frame_width [um [[$frame getMaster] getWidth]]
set frame_height [um [[$frame getMaster] getHeight]]
set upper_ly [expr {$bank_row_top + $strip_height}]
set loader_top [expr {$bank_row_top + $loader_strip_height}]
if {$compact_arrangement eq "north"} {
  set frame_y [expr {$core_uy - $frame_height - 0.1}]
} else {
  set frame_y [expr {max($upper_ly + ($core_uy - $upper_ly - $frame_height) / 2, $loader_top + $macro_halo)}]
}
if {$frame_y + $frame_height > $core_uy || $frame_y < $loader_top + $macro_halo} {
  error [format "floorplan: the frame macro at y %.2f um does not fit between the loader's region and the north edge" \
    $frame_y]
}
place_at $frame [expr {$centre_x - $frame_width / 2}] $frame_y R0
set scores [lsort -command by_name $scores]
set score_y [expr {$core_uy - $bank_height - 0.1}]
place_at [lindex $scores 0] [expr {$core_ux - 2 * $bank_width - $pair_channel}] $score_y MY
place_at [lindex $scores 1] [expr {$core_ux - $bank_width}] $score_y R0
