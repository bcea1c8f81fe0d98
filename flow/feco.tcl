source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] tools eco_hooks.tcl]

set_thread_count 8
set started [clock seconds]

read_stage_db start
read_modes
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# capacitance of the kit update, in the estimates and in extraction
set kit_dir $::env(KIT_DIR)
set kit_rules $kit_dir/rcx_patterns.rules
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set file [open $kit_dir/withdrawn.txt]
set withdrawn [split [string trim [read $file]]]
close $file
set_dont_use [concat $dont_use $withdrawn]

# routing as in the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([bank_row_top]) / $dbu}]] -layer M6 -adjustment $m6_row_adjustment

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [inst_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "feco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc find_all {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [inst_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "feco: no cell matches $pattern"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "feco: [inst_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc nearest {insts point} {
  set best ""
  set best_distance ""
  foreach inst $insts {
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# A register's output may reach its loads through buffers that repair inserted. Each net of that tree
# carries the signal, and the new logic takes the one whose driver lies nearest.
proc signal_net {net point} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set best $net
  set best_distance ""
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [centre [$iterm getInst]] $point]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $candidate
          set best_distance $gap
        }
      }
    }
  }
  return $best
}

# start registers that the delta reads or sits beside
set parser u_loader.u_parser
set reset_register [find_one u_core_reset.rst_sync_n*]
set stream_registers [find_all $parser.stream_*]
set hold_offset {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend hold_offset [find_one $parser.hold_data\\\[[expr {48 + $bit}]\\\]*]
}
set copy_registers {}
foreach set_index {0 1} {
  lappend copy_registers [find_all $parser.g_copy\\\[$set_index\\\].copy_*]
}
set score_registers {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend score_registers [find_one u_score_buffer.score_data\\\[$bit\\\]*]
}
set mergers {}
for {set merger 0} {$merger < 4} {incr merger} {
  set prefix g_merger\\\[$merger\\\].u_logadd
  set running {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend running [find_one $prefix.running\\\[$bit\\\]*]
  }
  set registers [dict create running $running]
  foreach {key name} {set_2 set\\\[2\\\] first_4 first\\\[4\\\] last_4 last\\\[4\\\] kill_4 kill\\\[4\\\] state_killed state_killed} {
    dict set registers $key [find_one $prefix.$name\$*]
  }
  lappend mergers $registers
}
set stream_point [mean_point [lmap inst $hold_offset {centre $inst}]]
set merger_points [lmap registers $mergers {mean_point [lmap inst [dict get $registers running] {centre $inst}]}]
set mergers_point [mean_point $merger_points]

# the patched sources' register names, which the spliced flops take
set file [open $::env(FECO_SYNTH)]
set synth_registers [dict create]
foreach {match name} [regexp -all -inline {\\(\S+\$_[A-Z0-9_]+_) } [read $file]] {
  dict set synth_registers [regsub {\$.*$} $name ""] $name
}
close $file

proc patched_register {name} {
  if {[regexp {^stream_score_offset\[(\d+)\]\$} $name -> bit]} {
    set stem "$::parser.stream_score_offset\[$bit\]"
  } elseif {[regexp {^copy_score_offset\[(\d+)\]\$} $name -> bit]} {
    set stem "$::parser.g_copy\[[expr {$bit / 16}]\].copy_score_offset\[[expr {$bit % 16}]\]"
  } elseif {[regexp {^g_merger\[(\d)\]\.(.+)\$} $name -> merger register]} {
    set stem "g_merger\[$merger\].u_logadd.$register"
  } else {
    error "feco: the delta's register $name has no place in the patched sources"
  }
  if {![dict exists $::synth_registers $stem]} {
    error "feco: the patched synthesis has no register $stem"
  }
  return [dict get $::synth_registers $stem]
}

# what each delta port is in the start netlist
# Clock ports name the start registers that a new flop may sit beside; the flop takes the clock net, scan
# enable and chain place of the nearest of them.
proc port_bit {port bit} {
  set merger [expr {$bit / 16}]
  switch $port {
    parser_clk {
      return [list peers $::stream_registers]
    }
    copy_clk {
      return [list peers [lindex $::copy_registers $bit]]
    }
    tag_clk {
      return [list peers [list [dict get [lindex $::mergers $bit] set_2]]]
    }
    stage_clk {
      return [list peers [dict get [lindex $::mergers $bit] running]]
    }
    parser_reset {
      return [list net [signal_net [pin_net $::reset_register QN] $::stream_point]]
    }
    merger_reset {
      return [list net [signal_net [pin_net $::reset_register QN] [lindex $::merger_points $bit]]]
    }
    hold_valid_n - hold_first_n - hold_scaling_ok_n {
      set register [find_one $::parser.[string range $port 0 end-2]\$*]
      return [list net [signal_net [pin_net $register QN] $::stream_point]]
    }
    hold_offset_n {
      set register [lindex $::hold_offset $bit]
      return [list net [signal_net [pin_net $register QN] [centre $register]]]
    }
    set_2_n - first_4_n - last_4_n - kill_4_n - state_killed_n {
      set register [dict get [lindex $::mergers $bit] [string range $port 0 end-2]]
      return [list net [signal_net [pin_net $register QN] [lindex $::merger_points $bit]]]
    }
    running {
      return [list net [pin_net [lindex $::score_registers $bit] D]]
    }
    word {
      return [list load [[lindex $::score_registers $bit] findITerm D]]
    }
  }
  error "feco: no start signal for the delta's port $port"
}

# the delta
source $::env(FECO_DELTA)
set port_bits [dict create]
foreach port $delta_ports {
  lassign $port name direction width
  for {set bit 0} {$bit < $width} {incr bit} {
    set key [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    dict set port_bits $key [port_bit $name $bit]
  }
}

# The splice's self-test swaps two port bits, which equivalence must catch.
if {[info exists ::env(FECO_SWAP)] && $::env(FECO_SWAP) ne ""} {
  lassign $::env(FECO_SWAP) first second
  set held [dict get $port_bits $first]
  dict set port_bits $first [dict get $port_bits $second]
  dict set port_bits $second $held
  puts "feco: $first and $second swapped"
}

# start state of every cell and net
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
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

extract_parasitics -ext_model_file $kit_rules -for_timing

# setup paths of the start, to find the worst outside the change once it is known
proc path_record {path} {
  set insts {}
  set nets {}
  foreach pin [[$path path] pins] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    lappend insts [[$iterm getInst] getName]
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [list [sta::time_sta_ui [$path slack]] $insts $nets]
}

set path_scenes {func slow shift shift_slow}
proc setup_paths {} {
  set records [dict create]
  foreach {mode scene} $::path_scenes {
    set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 3000 -endpoint_path_count 1]
    dict set records $mode [lsort -real -index 0 [lmap path $paths {path_record $path}]]
  }
  return $records
}
set start_paths [setup_paths]
set design_scenes {{setup func} slow max {setup shift} shift_slow max {hold func} fast min {hold shift} shift_fast min}
proc record_design {phase} {
  foreach {label scene side} $::design_scenes {
    dict set ::design_slack $phase $label [lindex [corner_slack $scene $side] 0]
  }
  dict set ::design_slack $phase electrical [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
record_design start

proc is_fill {inst} {
  foreach pattern $::fill_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set start_insts [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_insts [$inst getName] [inst_state $inst]
  }
}
set start_nets [net_states]

# global routes of the start wiring, for the incremental route of the changed nets
set splice_only [expr {[info exists ::env(FECO_SPLICE_ONLY)] && $::env(FECO_SPLICE_ONLY) ne ""}]
if {!$splice_only} {
  global_route -congestion_report_file $build_dir/10_feco.congestion.rpt
  global_route -start_incremental
}

# splice
# Nets inside the delta are made under the prefix, and each flop becomes the scan flop of its drive with
# the name of its register in the patched sources, its brackets escaped as the start's names have them.
set prefix feco_
set new_nets [dict create]
proc delta_net {name} {
  if {[dict exists $::port_bits $name]} {
    return [dict get $::port_bits $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $::prefix[string map {[ _ ] _} $name]]
  }
  return [list net [dict get $::new_nets $name]]
}

proc scan_master {name} {
  foreach {plain scan} $::scan_flop_map {
    if {[string match ${plain}_* $name]} {
      return $scan$::scan_flop_suffix
    }
  }
  return ""
}

set new_insts {}
set new_flops [dict create]
set word_loads [dict create]
foreach cell $delta_cells {
  lassign $cell master_name name pins
  set scan [scan_master $master_name]
  if {$scan ne ""} {
    set master [$db findMaster $scan]
    set name [string map {[ \\[ ] \\]} [patched_register $name]]
  } else {
    set master [$db findMaster $master_name]
    set name $prefix$name
  }
  if {$master eq "NULL"} {
    error "feco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    lassign [delta_net $net_name] kind value
    switch $kind {
      net {
        [$inst findITerm $pin] connect $value
      }
      peers {
        dict set new_flops [$inst getName] $value
      }
      load {
        # a word bit drives its score register's D pin in place of the merger's value
        set net [odb::dbNet_create $block $prefix[string map {[ _ ] _} $net_name]]
        [$inst findITerm $pin] connect $net
        $value disconnect
        $value connect $net
        dict set word_loads $net_name $net
      }
    }
  }
}
if {[dict size $word_loads] != 64} {
  error "feco: [dict size $word_loads] score register inputs moved, not 64"
}
puts "feco: [llength $new_insts] cells spliced, [dict size $new_flops] of them flops"

# where the new cells go
# A flop goes beside the nearest of its peers to its anchor: the offset bit's holding register, the
# mergers for the copies, the merger's own registers for its flags. Other cells go to the mean of what they
# connect to, taken over a few rounds so that chains of new cells spread between their ends.
proc anchor {inst} {
  set name [inst_name $inst]
  if {[regexp {stream_score_offset\[(\d+)\]} $name -> bit]} {
    return [centre [lindex $::hold_offset $bit]]
  }
  if {[string match *copy_score_offset* $name]} {
    return $::mergers_point
  }
  regexp {^g_merger\[(\d)\]} $name -> merger
  return [lindex $::merger_points $merger]
}

set places [dict create]
set peers [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $new_flops $name]} {
    set peer [nearest [dict get $new_flops $name] [anchor $inst]]
    dict set peers $name $peer
    dict set places $name [centre $peer]
    [$inst findITerm CLK] connect [pin_net $peer CLK]
    [$inst findITerm SE] connect [pin_net $peer SE]
  }
}

proc connected_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::places [$other_inst getName]]} {
        lappend points [dict get $::places [$other_inst getName]]
      } elseif {[dict exists $::start_insts [$other_inst getName]]} {
        lappend points [centre $other_inst]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $peers [$inst getName]]} {
      continue
    }
    set points [connected_points $inst]
    if {[llength $points] > 0} {
      dict set places [$inst getName] [mean_point $points]
    }
  }
}

# scan: each flop follows its peer in the peer's chain
# Repair may have put buffers or inverters between a flop and the next scan input, so the chain is followed
# through them. The new flop takes the net that the next scan input was on, and that input takes the new
# flop's output.
proc chain_link {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [inst_name $inst]])} {
        return [list $current $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $current $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

set stitched 0
dict for {name peer} $peers {
  set inst [$block findInst $name]
  set link [chain_link [pin_net $peer QN]]
  if {$link eq ""} {
    error "feco: [inst_name $peer] leads no chain"
  }
  lassign $link chain next
  [$inst findITerm SI] connect $chain
  set out [pin_net $inst QN]
  $next disconnect
  $next connect $out
  incr stitched
}
puts "feco: $stitched flops stitched"

if {$splice_only} {
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FECO_SPLICE_ONLY)
  puts "feco: spliced netlist written to $::env(FECO_SPLICE_ONLY)"
  exit
}

# placement
# Fill comes out, the new cells are legalised around every start cell held in place, and the start's fill
# goes back at the end wherever no new cell landed.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "feco: [inst_name $inst] connects to nothing placed"
  }
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# how far legalisation took each new cell from its aim
set file [open $build_dir/10_feco.placement.txt w]
set total 0.0
set farthest 0.0
foreach inst $new_insts {
  set gap [expr {double([distance [centre $inst] [dict get $places [$inst getName]]]) / $dbu}]
  set total [expr {$total + $gap}]
  set farthest [expr {max($farthest, $gap)}]
  lassign [centre $inst] x y
  puts $file [format "%-48s %-24s %8.2f %8.2f %7.2f" [inst_name $inst] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $gap]
}
close $file
puts [format "feco: new cells legalised %.2f um from their aim on average, %.2f um at most" \
  [expr {$total / [llength $new_insts]}] $farthest]
global_route -end_incremental -congestion_report_file $build_dir/10_feco.congestion.rpt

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

proc route_changes {states} {
  dict for {name net} [changed_nets $states] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::build_dir/10_feco.drc.rpt -verbose 0
}
route_changes $start_nets
set routed_states [net_states]
extract_parasitics -ext_model_file $kit_rules -for_timing
record_design routed
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/10_feco.routed.rpt

# repair
# Only new cells and the new and changed nets may change: every start cell and every other net is held,
# and clock nets keep the tree as it stands.
set spliced_nets [changed_nets $start_nets]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $spliced_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
dict for {name peer} $peers {
  foreach pin {CLK SE} {
    [pin_net [$block findInst $name] $pin] setDoNotTouch 1
  }
}
# Setup is repaired up to the sign-off floor of 20 ps and 5 ps more, which the extraction here read within
# 1 ps of sign-off's on the start layout.
set feco_setup_margin 25
set figures [dict get $design_slack routed]
if {[dict get $figures electrical] > 0 || [dict get $figures "setup func"] < $feco_setup_margin
    || [dict get $figures "setup shift"] < $feco_setup_margin
    || [dict get $figures "hold func"] < $routed_hold_margin || [dict get $figures "hold shift"] < $routed_hold_margin} {
  unset_dont_use $hold_cells
  repair_on_extracted_wires_with_margin $feco_setup_margin $routed_hold_margin $kit_rules
  set_dont_use $hold_cells
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# fill back
# The start's fill returns where no new cell landed, and new fill closes the gaps beside the new cells.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed_fill {}
set restored_fill 0
foreach filler $start_fill {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend removed_fill "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored_fill
}
filler_placement -prefix FECO_FILL_ $fill_cells
global_connect
check_placement
set antennas [check_antennas -report_file $build_dir/10_feco.antenna.rpt]
set violations [count_router_violations $build_dir/10_feco.drc.rpt]
set rerouted [changed_nets $start_nets]
set unrouted 0
dict for {name net} $rerouted {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# what differs from the start
set added 0
set added_fill 0
set resized 0
set moved 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    if {[is_fill $inst]} {
      if {[string match FECO_FILL_* $name]} {
        incr added_fill
      }
      continue
    }
    incr added
    dict incr kinds [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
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
    lappend removed_names "$name [lindex $state 0]"
  }
}
set file [open $build_dir/10_feco.removed.txt w]
puts -nonewline $file [join [concat [lsort $removed_names] [lsort $removed_fill]] \n]\n
close $file
set file [open $build_dir/10_feco.added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![is_fill $inst]} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $build_dir/10_feco.cells.txt w]
foreach kind [lsort [dict keys $kinds]] {
  puts $file [format "%-12s %4d" $kind [dict get $kinds $kind]]
}
close $file

write_final_stage 10_feco

# timing on the raised extraction rules
extract_parasitics -ext_model_file $kit_rules -for_timing
record_design after
set after_paths [setup_paths]

# worst setup outside the change: paths through no new cell and no changed net
proc outside_change {records} {
  foreach record $records {
    lassign $record slack insts nets
    set inside 0
    foreach inst $insts {
      if {![dict exists $::start_insts $inst]} {
        set inside 1
        break
      }
    }
    foreach net $nets {
      if {[dict exists $::rerouted $net]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return $slack
    }
  }
  error "feco: every path read lies in the change"
}

set stage_report $build_dir/10_feco.timing.rpt
file delete $stage_report
set word_pins [get_pins -of_objects [get_cells -hierarchical u_score_buffer.score_data*] -filter "direction == input && name == D"]
foreach {label scene side} {setup slow max setup shift_slow max hold fast min hold shift_fast min} {
  report_checks -to $word_pins -path_delay $side -scenes $scene -fields {slew cap fanout} >> $stage_report
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $stage_report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $stage_report
report_clock_figures $build_dir/10_feco.clocks.rpt
write_summary 10_feco - $violations
set minutes [expr {([clock seconds] - $started) / 60.0}]

# report
set report [open $build_dir/10_feco.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}
out "Functional ECO of [file normalize $build_dir/start.odb]"
out ""
out "Cells added $added, by kind:"
foreach kind [lsort [dict keys $kinds]] {
  out [format "  %-12s %4d" $kind [dict get $kinds $kind]]
}
out "Flops stitched beside a peer $stitched"
out "Start cells resized $resized, moved $moved, removed [llength $removed_names]"
out "Start fill removed [llength $removed_fill], restored $restored_fill; new fill $added_fill"
out "Nets rerouted [dict size $rerouted], left unrouted $unrouted; router violations $violations, antenna violations $antennas"
out ""
out "Whole layout, worst slack in ps"
out [format "%-20s %10s %10s %10s" check start routed final]
foreach {label scene side} $design_scenes {
  out [format "%-20s %10.1f %10.1f %10.1f" $label [dict get $design_slack start $label] \
    [dict get $design_slack routed $label] [dict get $design_slack after $label]]
}
out [format "%-20s %10d %10d %10d" "slew, load, fanout" [dict get $design_slack start electrical] \
  [dict get $design_slack routed electrical] [dict get $design_slack after electrical]]
out ""
out "Worst setup outside the change's fan-in and fan-out, ps"
out [format "%-20s %10s %10s" mode start final]
set outside [dict create]
foreach {mode scene} $path_scenes {
  set before [outside_change [dict get $start_paths $mode]]
  set after [outside_change [dict get $after_paths $mode]]
  dict set outside $mode [expr {$after - $before}]
  out [format "%-20s %10.1f %10.1f" $mode $before $after]
}
out [format "Stage time %.1f min" $minutes]
close $report

set final [dict get $design_slack after]
set worst [tcl::mathfunc::min {*}[lmap {label scene side} $design_scenes {dict get $final $label}]]
if {$moved > 0 || [llength $removed_names] > 0 || $unrouted > 0 || $violations > 0 || $antennas > 0
    || [dict get $final electrical] > 0 || $worst < 0} {
  error "feco: $moved start cells moved, [llength $removed_names] removed, $unrouted nets unrouted, $violations router\
    and $antennas antenna violations, [dict get $final electrical] slew, load or fanout violations, worst slack\
    [format %.1f $worst] ps"
}
