source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_views
read_verilog $netlist
link_design $design
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# cell area as it will be after the scan swap
proc scan_area {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {plain scan} $::scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set master [$::db findMaster $scan$::scan_flop_suffix]
    }
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area 0.0
set loader_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  set area [scan_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $loader_pattern [inst_name $inst]]} {
    set loader_area [expr {$loader_area + $area}]
  }
}

# outline
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_height * $aspect_ratio / $site_width)}]

# A drop-in layout takes the die of a released abstract, with its core the same margin inside.
if {[info exists ::env(FLOW_OUTLINE)]} {
  set file [open $::env(FLOW_OUTLINE)]
  if {![regexp -line {^size ([0-9.]+) BY ([0-9.]+)$} [read $file] -> die_width die_height]} {
    error "floorplan: no size in $::env(FLOW_OUTLINE)"
  }
  close $file
  set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round(($die_width - 2 * $core_margin) / $site_width)}]
  puts [format "floorplan: outline of %s, %.1f%% starting utilization" $::env(FLOW_OUTLINE) \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_height * $sites * $site_width)}]]
}
set core_width [expr {$sites * $site_width}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

source [file dirname [info script]]/scan_swap.tcl

# macro roles
set frame {}
set scores {}
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    lappend frame $inst
  } elseif {[string match $score_pattern [inst_name $inst]]} {
    lappend scores $inst
  } else {
    lappend banks $inst
  }
}
if {[llength $frame] != 1 || [llength $scores] != 2 || [llength $banks] != $bank_count} {
  error "floorplan: expected 1 frame, 2 score and $bank_count bank macros, found\
    [llength $frame], [llength $scores] and [llength $banks]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
# the pass-through pins and fences keep to the band; in the released floorplan it is the bank row's height
if {![info exists band_height]} {
  set band_height $bank_height
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# bank row: units of two banks facing a shared channel
set unit_width [expr {2 * $bank_width + $pair_channel}]
set bank_row_top [expr {$core_ly + $bank_height + $macro_halo}]
set loader_gap [expr {$loader_area / $loader_density / $bank_height}]

# pass-through stages: stage one takes its data from pt_in_*, stage two drives pt_out_*
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set stage_cells {{} {}}
set passthrough {}
foreach inst [$block getInsts] {
  if {[string match $passthrough_pattern [inst_name $inst]]} {
    lappend passthrough $inst
  }
}
set stage_two_flops {}
foreach inst $passthrough {
  set d [$inst findITerm D]
  if {$d eq "NULL"} {
    continue
  }
  if {[string match pt_in_* [source_port $d]]} {
    lset stage_cells 0 [concat [lindex $stage_cells 0] [list $inst]]
  } else {
    lappend stage_two_flops $inst
  }
}
lset stage_cells 1 $stage_two_flops
foreach inst $passthrough {
  if {[$inst findITerm D] ne "NULL"} {
    continue
  }
  set stage 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[lsearch -exact $stage_two_flops [$load getInst]] >= 0} {
          set stage 1
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $stage_two_flops [$driver getInst]] >= 0} {
        set stage 1
      }
    }
  }
  lset stage_cells $stage [concat [lindex $stage_cells $stage] [list $inst]]
}

set fence_width {}
foreach cells $stage_cells {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set width [expr {max($fence_min_width, $area / $fence_density / $band_height)}]
  lappend fence_width $width
  puts [format "floorplan: pass-through stage, %d cells, %.1f um2, fence %.2f um wide" \
    [llength $cells] $area $width]
}
set fence_gap [expr {max([lindex $fence_width 0], [lindex $fence_width 1]) + 2 * $macro_halo}]

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# bank units from west to east: the first macro by name is mirrored, so the pins face the channel
proc place_units {unit_lx} {
  foreach pattern $::bank_units x $unit_lx {
    set pair {}
    foreach inst $::banks {
      if {[string match $pattern [inst_name $inst]]} {
        lappend pair $inst
      }
    }
    if {[llength $pair] != 2} {
      error "floorplan: unit $pattern matches [llength $pair] banks"
    }
    set pair [lsort -command by_name $pair]
    place_at [lindex $pair 0] $x $::core_ly MY
    place_at [lindex $pair 1] [expr {$x + $::bank_width + $::pair_channel}] $::core_ly R0
  }
}

# outer units flush with the core's sides, inner units flush with a loader gap at the centre, and the
# fences centred between them
proc units_around_gap {gap} {
  set unit_lx [list $::core_lx \
    [expr {$::centre_x - $gap / 2 - $::unit_width}] \
    [expr {$::centre_x + $gap / 2}] \
    [expr {$::core_ux - $::unit_width}]]
  set fence_centre [list \
    [expr {($::core_lx + $::unit_width + [lindex $unit_lx 1]) / 2}] \
    [expr {([lindex $unit_lx 2] + $::unit_width + [lindex $unit_lx 3]) / 2}]]
  return [list $unit_lx $fence_centre]
}

if {$floorplan_plan eq "wide"} {
  source [file dirname [info script]]/floorplan_wide.tcl
} elseif {$floorplan_plan eq "compact"} {
  source [file dirname [info script]]/floorplan_compact.tcl
} else {
  set centre_x [expr {$core_lx + $core_width / 2}]
  set spare [expr {$core_width - 4 * $unit_width - 2 * $fence_gap}]
  if {$spare < 2 * $macro_halo} {
    error "floorplan: the bank row does not fit the core width"
  }
  if {$loader_gap > $spare} {
    puts [format "floorplan: the loader needs a gap of %.1f um, %.1f um are free" $loader_gap $spare]
    set loader_gap $spare
  }
  lassign [units_around_gap $loader_gap] unit_lx fence_centre
  puts [format "floorplan: loader gap %.2f um, fence gaps %.2f um, units %.2f um" \
    $loader_gap [expr {([lindex $unit_lx 1] - $core_lx - $unit_width)}] $unit_width]

  place_units $unit_lx

  # upper region: frame macro at the centre, pins west; score pair at the north-east corner
  set frame [lindex $frame 0]
  set frame_width [um [[$frame getMaster] getWidth]]
  set frame_height [um [[$frame getMaster] getHeight]]
  set upper_ly [expr {$bank_row_top + $strip_height}]
  set frame_y [expr {$upper_ly + ($core_uy - $upper_ly - $frame_height) / 2}]
  place_at $frame [expr {$centre_x - $frame_width / 2}] $frame_y R0
  set scores [lsort -command by_name $scores]
  # place_macro snaps the pins to tracks, which can lift a macro flush with the top past the core
  set score_y [expr {$core_uy - $bank_height - 0.1}]
  place_at [lindex $scores 0] [expr {$core_ux - 2 * $bank_width - $pair_channel}] $score_y MY
  place_at [lindex $scores 1] [expr {$core_ux - $bank_width}] $score_y R0
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# pins
set die_box [$block getDieArea]
proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc spread_pins {ports edge layer from to} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set die_ux [um [$::die_box xMax]]
  set die_uy [um [$::die_box yMax]]
  foreach port $ports {
    switch $edge {
      north {set location [list $from $die_uy]}
      south {set location [list $from 0]}
      west {set location [list 0 $from]}
      east {set location [list $die_ux $from]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $port
    set from [expr {$from + $step}]
  }
}

set placed_pins {}
foreach group $north_pins {
  set patterns [lrange $group 0 end-2]
  set from [expr {$core_lx + [lindex $group end-1] * $core_width}]
  set to [expr {$core_lx + [lindex $group end] * $core_width}]
  spread_pins [ports_matching $patterns] north $pin_layer_vertical $from $to
}

set stream [ports_matching prm_*]
set half [expr {[llength $stream] / 2}]
set south [concat [lrange $stream 0 $half-1] [ports_matching {fab_clk fab_rst_n}] [lrange $stream $half end]]
set span [expr {([llength $south] - 1) * $south_pin_pitch / 2}]
spread_pins $south south $pin_layer_vertical [expr {$centre_x - $span}] [expr {$centre_x + $span}]

set bus_from [expr {$core_ly + 1.0}]
set bus_to [expr {$core_ly + $band_height - 1.0}]
spread_pins [ports_matching pt_in_*] west $pin_layer_horizontal $bus_from $bus_to
spread_pins [ports_matching pt_out_*] east $pin_layer_horizontal $bus_from $bus_to

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

# bank data strip, held to low density (the derivative's units stand higher than the strip would)
if {$floorplan_plan eq "released"} {
  create_blockage -region [list $core_lx $bank_row_top $core_ux [expr {$bank_row_top + $strip_height}]] \
    -max_density $strip_density
} elseif {$floorplan_plan eq "compact"} {
  foreach {from to} [list $core_lx [expr {$centre_x - $loader_gap / 2}] [expr {$centre_x + $loader_gap / 2}] $core_ux] {
    create_blockage -region [list $from $bank_row_top $to [expr {$bank_row_top + $strip_height}]] \
      -max_density $strip_density
  }
  create_blockage -region [list [expr {$centre_x - $loader_gap / 2}] $core_ly [expr {$centre_x + $loader_gap / 2}] \
    $loader_top] -max_density $loader_region_density
}

# pass-through fences between the bank-pair units
foreach stage {1 2} cells $stage_cells width $fence_width centre $fence_centre {
  set fence_lx [expr {$centre - $width / 2}]
  set fence_ux [expr {$centre + $width / 2}]
  set region [odb::dbRegion_create $block passthrough_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fence_lx] [dbu $core_ly] [dbu $fence_ux] [dbu [expr {$core_ly + $band_height}]]
  set group [odb::dbGroup_create $region passthrough_stage$stage]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: fence of stage %d at x %.2f to %.2f" $stage $fence_lx $fence_ux]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_stage 1_floorplan
