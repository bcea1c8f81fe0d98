source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

set_thread_count 8
set started [clock seconds]

read_stage_db start
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# updated kit
set kit_dir $build_dir/kit
set kit_rules $kit_dir/rcx_patterns.rules
set file [open $kit_dir/withdrawn.txt]
set withdrawn [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set withdrawn $name 1
}
close $file
set replacements [dict create]
source $kit_dir/replacements.tcl
set_dont_use [concat $dont_use [dict keys $withdrawn]]

# routing as in the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([bank_row_top]) / $dbu}]] -layer M6 -adjustment $m6_row_adjustment

# the pass-through stages belong to the bus owner and keep their cells and places
set passthrough_cells 0
foreach inst [$block getInsts] {
  if {[string match $passthrough_pattern [inst_name $inst]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    incr passthrough_cells
  }
}
puts "pass-through cells held: $passthrough_cells"

# timing figures: setup per clock and per mode at SS, hold per mode at FF
proc worst_by_group {scene side} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    dict set worst [$path path_group_name] [sta::time_sta_ui [$path slack]]
  }
  return $worst
}

proc worst_of {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no $side paths at $scene"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set phases {}
proc record_phase {name} {
  set figures [dict create]
  dict for {group slack} [worst_by_group slow max] {
    if {$group in {core_clk fab_clk}} {
      dict set figures "setup $group" $slack
    }
  }
  dict set figures "setup func" [worst_of slow max]
  dict set figures "setup shift" [worst_of shift_slow max]
  dict set figures "hold func" [worst_of fast min]
  dict set figures "hold shift" [worst_of shift_fast min]
  lassign [corner_slack slow max] wns tns failing
  dict set figures "setup TNS" $tns
  lassign [cell_counts] cells area slvt
  dict set figures cells $cells
  dict set figures area $area
  dict set figures slvt $slvt
  dict set ::phases $name $figures
  puts [format "%s: setup %.1f ps (core_clk %.1f, fab_clk %.1f), shift %.1f; hold %.1f ps, shift %.1f; %d cells, %.1f um2, SLVT %.2f%%" \
    $name [dict get $figures "setup func"] [dict get $figures "setup core_clk"] [dict get $figures "setup fab_clk"] \
    [dict get $figures "setup shift"] [dict get $figures "hold func"] [dict get $figures "hold shift"] $cells $area $slvt]
}

# the frozen layout on the kit's rules and on the raised ones
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
record_phase "frozen"
extract_parasitics -ext_model_file $kit_rules -for_timing
record_phase "frozen, C +10%"

# estimates from here on use the raised layer RC
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# start state of every cell and net, to find what the ECO changed
remove_fillers
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[inst_state $inst]]
  }
  return [lsort $pins]
}

proc net_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [net_state $net]
    }
  }
  return $states
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [inst_state $inst]
}
set start_nets [net_states]

proc withdrawn_count {} {
  set count [dict create]
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::withdrawn $name]} {
      dict incr count $name
    }
  }
  return $count
}

# replacement of the withdrawn cells
# Each takes the network whose last cell gets the input of worst setup slack, so that the late
# signal passes one cell only, and then the narrowest. Masters follow the flow's dont_use list.
proc usable {name} {
  if {[dict exists $::withdrawn $name]} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc worst_input {inst} {
  set worst ""
  set worst_slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst_slack} {
      set worst_slack $slack
      set worst [[$iterm getMTerm] getName]
    }
  }
  return $worst
}

proc choose_network {inst} {
  set late [worst_input $inst]
  set best ""
  set best_cost ""
  foreach option [dict get $::replacements [[$inst getMaster] getName]] {
    set cells {}
    set width 0
    foreach cell [dict get $option cells] {
      set chosen ""
      foreach name [dict get $cell masters] {
        if {[usable $name]} {
          set chosen [[ord::get_db] findMaster $name]
          break
        }
      }
      if {$chosen eq ""} {
        set cells {}
        break
      }
      lappend cells [list $chosen [dict get $cell pins]]
      incr width [$chosen getWidth]
    }
    if {$cells eq {}} {
      continue
    }
    set cost [list [expr {$late in [dict get $option direct] ? 0 : 1}] $width]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $cells
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no usable replacement for [inst_name $inst] ([[$inst getMaster] getName])"
  }
  return $best
}

set replaced_by [dict create]
proc replace_inst {inst} {
  set cells [choose_network $inst]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  if {[llength $cells] == 1} {
    set master [lindex $cells 0 0]
    $inst swapMaster $master
    dict lappend ::replaced_by $old_master [$master getName]
    return
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  dict set nets inner [odb::dbNet_create $::block ${name}_eco_inner]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set index 0
  set masters {}
  foreach cell $cells {
    lassign $cell master pins
    set new [odb::dbInst_create $::block $master ${name}_eco_[incr index]]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net} $pins {
      [$new findITerm $pin] connect [dict get $nets $net]
    }
    lappend masters [$master getName]
  }
  dict lappend ::replaced_by $old_master [join $masters " + "]
}

# Only cells that differ from the start may move. Repair can shift untouched cells, so every start cell
# goes back to its place first, and those of their start master are locked while the rest are legalised.
proc legalise_changes {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_insts $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    lassign [dict get $::start_insts $name] master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    if {![string match $::passthrough_pattern [inst_name $inst]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}

# nets whose pins changed or moved since a given state
proc changed_nets {states} {
  set changed [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [net_state $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# global routes of the frozen wiring, for the estimates of new nets and for the incremental route
global_route -congestion_report_file $build_dir/8_eco.congestion.rpt
set found [withdrawn_count]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $withdrawn [[$inst getMaster] getName]]} {
    replace_inst $inst
  }
}
global_connect
legalise_changes
global_route -end_incremental -congestion_report_file $build_dir/8_eco.congestion.rpt

# routing, extraction and repair rounds
# A round repairs only where a mode misses setup at SS or hold at FF, or a slew, load or fanout limit is
# broken. Repair works on extracted wires here, whose hold slack came within 1 ps of sign-off's on the
# frozen layout, so its hold margin is smaller than the route stage's, which works on estimates.
set eco_hold_margin 5
set eco_rounds 3

# Under the recovery plan setup is repaired up to a margin for later metal-only ECOs, and not only below zero.
# The stage's extraction read setup within 7 ps of sign-off's, on the safe side, in release 1.1.
set eco_setup_margin 0
set eco_setup_args {}
if {$power_plan eq "recovery"} {
  set eco_setup_margin 22
  set eco_setup_args [list -setup_margin $eco_setup_margin]
}
set routed_states $start_nets
for {set round 1} {1} {incr round} {
  dict for {name net} [changed_nets $routed_states] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/8_eco.drc.rpt -verbose 0
  set routed_states [net_states]
  extract_parasitics -ext_model_file $kit_rules -for_timing
  record_phase "round $round, routed"
  set figures [dict get $phases "round $round, routed"]
  set electrical [electrical_violations]
  set worst [tcl::mathfunc::min {*}[lmap key {"setup func" "setup shift" "hold func" "hold shift"} {dict get $figures $key}]]
  set setup_worst [tcl::mathfunc::min [dict get $figures "setup func"] [dict get $figures "setup shift"]]
  puts "round $round: worst slack [format %.1f $worst] ps, $electrical slew, load and fanout violations"
  if {($worst >= 0 && $setup_worst >= $eco_setup_margin && $electrical == 0) || $round == $eco_rounds} {
    break
  }
  repair_design
  if {$setup_worst < $eco_setup_margin} {
    repair_timing -setup {*}$eco_setup_args
  }
  if {[dict get $figures "hold func"] < $eco_hold_margin || [dict get $figures "hold shift"] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  report_slvt "round $round repair"
  global_route -start_incremental
  legalise_changes
  global_route -end_incremental -congestion_report_file $build_dir/8_eco.congestion.rpt
}
set rerouted [changed_nets $start_nets]
foreach inst [$block getInsts] {
  if {[string match $passthrough_pattern [inst_name $inst]]} {
    $inst setPlacementStatus PLACED
  }
}
set antennas [check_antennas -report_file $build_dir/8_eco.antenna.rpt]

# fill, as in the final stage
filler_placement $fill_cells
global_connect
check_placement
set violations [count_router_violations $build_dir/8_eco.drc.rpt]
set unrouted 0
dict for {name net} $rerouted {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# what differs from the start
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $start_insts $name] master x y orient
  lassign [inst_state $inst] new_master new_x new_y new_orient
  if {$master ne $new_master} {
    incr resized
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    incr moved
  }
}
set removed_names {}
dict for {name state} $start_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend removed_names "$name [lindex $state 0]"
  }
}

# the removed cells, from which the sign-off's [frozen] exceptions are made
set file [open $build_dir/8_eco.removed.txt w]
puts -nonewline $file [join [lsort $removed_names] \n]\n
close $file

write_final_stage 8_eco

# timing on the raised extraction rules
extract_parasitics -ext_model_file $kit_rules -for_timing
record_phase "ECO"
set electrical [electrical_violations]
report_clock_figures $build_dir/8_eco.clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/8_eco.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $build_dir/8_eco.timing.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 3 -fields {slew cap fanout} >> $build_dir/8_eco.timing.rpt
write_summary 8_eco - $violations
set left [withdrawn_count]
set minutes [expr {([clock seconds] - $started) / 60.0}]

# report
set report [open $build_dir/8_eco.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}
out "Kit-update ECO of [file normalize $build_dir/start.odb]"
out ""
out "Withdrawn cells found: [tcl::mathop::+ 0 {*}[dict values $found]]"
dict for {master count} $found {
  set networks [dict create]
  foreach network [dict get $replaced_by $master] {
    dict incr networks $network
  }
  out [format "  %-24s %5d -> %s" $master $count [join [lmap {network uses} $networks {format "%s (%d)" $network $uses}] ", "]]
}
out "Withdrawn cells left: [tcl::mathop::+ 0 {*}[dict values $left]]"
out ""
set names [dict keys $phases]
set line [format "%-16s" "figure"]
foreach name $names {
  append line [format " %24s" $name]
}
out $line
foreach key {"setup core_clk" "setup fab_clk" "setup func" "setup TNS" "setup shift" "hold func" "hold shift"} {
  set line [format "%-16s" "$key, ps"]
  foreach name $names {
    append line [format " %24.1f" [dict get $phases $name $key]]
  }
  out $line
}
foreach {key label unit} {cells cells %24d area "area, um2" %24.1f slvt "SLVT, %" %24.2f} {
  set line [format "%-16s" $label]
  foreach name $names {
    append line [format " $unit" [dict get $phases $name $key]]
  }
  out $line
}
out ""
out "Start cells resized $resized, moved $moved, removed $removed; cells added $added"
out "Nets rerouted [dict size $rerouted], left unrouted $unrouted; router violations $violations, antenna violations $antennas"
out "Slew, load and fanout violations $electrical"
out [format "Stage time %.1f min" $minutes]
close $report

set final [dict get $phases "ECO"]
if {[dict size $left] > 0 || $unrouted > 0 || $violations > 0 || $antennas > 0 || $electrical > 0} {
  error "eco: [dict size $left] withdrawn masters left, $unrouted nets unrouted, $violations router, $antennas antenna and\
    $electrical slew, load or fanout violations"
}
foreach key {"setup func" "setup shift" "hold func" "hold shift"} {
  if {[dict get $final $key] < 0} {
    error "eco: $key slack [format %.1f [dict get $final $key]] ps after routing"
  }
}
