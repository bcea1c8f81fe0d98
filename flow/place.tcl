source [file dirname [info script]]/settings.tcl

read_design_db 2_pdn
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
if {$floorplan_plan eq "wide"} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([m6_band_top]) / $dbu}]] -layer M6 -adjustment $band_m6_adjustment
}
set_wire_rc -clock -layer M5

# global placement
global_placement -timing_driven -density $place_density
write_stage 3_place_global

source [file dirname [info script]]/spares.tcl

# check_placement counts the taps under a partial blockage as faults, so the strip's
# blockage goes once global placement has spread the cells
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file dirname [info script]]/scan_stitch.tcl
global_connect

if {$power_plan eq "recovery"} {
  source [file dirname [info script]]/flop_flavour.tcl
}

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement
estimate_parasitics -placement

# placed timing at SS, ideal clocks
set report_file $build_dir/4_place.timing.rpt
set report [open $report_file w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set clock_figures {}
foreach end $ends {
  set clock [$end path_group_name]
  set slack [$end slack]
  if {![dict exists $clock_figures $clock]} {
    dict set clock_figures $clock [list $slack 0.0 0 $end]
  }
  lassign [dict get $clock_figures $clock] worst total count worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_end $end
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr count
  }
  dict set clock_figures $clock [list $worst $total $count $worst_end]
}
dict for {clock figures} $clock_figures {
  lassign $figures worst total count worst_end
  set line [format "group %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst from %s to %s" \
    $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count \
    [get_full_name [$worst_end startpoint]] [get_full_name [$worst_end endpoint]]]
  puts "place: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report_file
report_tns
report_wns

# cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match $spare_pattern [inst_name $inst]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells besides the spares, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# congestion, one global route on the placed design
global_route -congestion_report_file $build_dir/4_place.congestion.rpt -allow_congestion

# M6 over the bank row, from the route guides: the wires that cross each cut, against the tracks
# A guide covers the gcells that one wire crosses, so a cut inside it meets one wire.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_top [m6_band_top]
set m6 [[$block getTech] findLayer M6]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq $m6 && [$box yMin] < $row_top} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
}
set tracks 0
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m6} {
    foreach y [$grid getGridY] {
      if {$y >= [$core yMin] && $y < $row_top} {
        incr tracks
      }
    }
  }
}
set step [expr {2 * $dbu}]
set busiest 0
set busiest_x 0
set total 0
set cuts 0
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  set wires 0
  foreach span $spans {
    if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
      incr wires
    }
  }
  if {$wires > $busiest} {
    set busiest $wires
    set busiest_x $x
  }
  incr total $wires
  incr cuts
}
puts [format "place: M6 over the bank row, %d tracks, %.1f%% in use on average, %.1f%% at the busiest cut (x %.1f um)" \
  $tracks [expr {100.0 * $total / $cuts / $tracks}] [expr {100.0 * $busiest / $tracks}] [expr {double($busiest_x) / $dbu}]]

write_stage 4_place

# faults that stop the flow: unconstrained endpoints, constraints that match nothing,
# macros off their rules and supply pins left open
set faults {}
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts -nonewline $unconstrained
if {[regexp {There (?:is|are) (\d+) unconstrained} $unconstrained -> count]} {
  lappend faults "unconstrained endpoints: $count"
}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matched nothing} $line]} {
    lappend faults "constraints: $line"
  }
}
set open_supply 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [lsearch -exact {R0 MY} [$inst getOrient]] < 0
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [inst_name $inst] is not fixed in the core in R0 or MY"
    }
  }
  foreach pin [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$pin getSigType]] >= 0 && [$pin getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  lappend faults "supply pins on no net: $open_supply"
}
if {[llength $faults] > 0} {
  error "place: [join $faults {; }]"
}

# the netlist for the equivalence check is written only for a placement without faults
write_verilog -remove_cells [list $tap_cell] $build_dir/4_place.v
