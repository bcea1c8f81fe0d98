source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

set_thread_count 4
set started [clock seconds]

read_stage_db start
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# capacitance of the kit update, in the estimates and in extraction
set kit_dir $::env(KIT_DIR)
set kit_rules $kit_dir/rcx_patterns.rules
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# routing as in the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([bank_row_top]) / $dbu}]] -layer M6 -adjustment $m6_row_adjustment

proc master_kind {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# stored interpolation sum and carry, bit 4, of each merger
set mergers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_merger\[(\d+)\]\.u_logadd\.interpolation_(sum|carry)\[4\]} [inst_name $inst] -> merger row]} {
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      error "meco: [inst_name $inst] has no QN net"
    }
    dict set mergers $merger $row [$qn getNet]
  }
}
if {[dict size $mergers] != 4} {
  error "meco: found the bit-4 registers of [dict size $mergers] mergers, not 4"
}

# A QN net may reach the logic through buffers that repair inserted, so each register's signal is every
# net on its buffered tree.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [master_kind $inst]]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

# carry into bit 5 and its revision, with QN inputs
# NOR2 of the QN nets is s4 & c4 and becomes their NAND2 (s4 | c4). OR2 of the QN nets is the inverted
# carry and becomes their AND2.
set revisions {NOR2 NAND2x1 OR2 AND2x2}

proc carry_gate {sum_nets carry_nets} {
  set found {}
  foreach net $sum_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      set inputs [lmap input [input_iterms $inst] {$input getNet}]
      if {[llength $inputs] != 2} {
        continue
      }
      lassign $inputs first second
      if {($first in $sum_nets && $second in $carry_nets) || ($first in $carry_nets && $second in $sum_nets)} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# free spares: inputs on tie cells, output open
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [master_kind [$iterm getInst]]]} {
      return 1
    }
  }
  return 0
}

proc free_spare {inst} {
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [input_iterms $inst] {
    if {![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind target} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match $::spare_pattern [inst_name $inst]] || [master_kind $inst] ne $kind
        || [dict exists $::used [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set distance [distance_um $inst $target]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "meco: no free $kind spare left for [inst_name $target]"
  }
  return $best
}

# gates that read both bit-4 nets of a merger, other than the flops' scan inputs
proc bit4_loads {sum_nets carry_nets} {
  set loads [dict create]
  foreach net [concat $sum_nets $carry_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [regexp {^(BUF|HB)} [master_kind $inst]]} {
        continue
      }
      dict lappend loads [$inst getName] $iterm
    }
  }
  return $loads
}

# the output function of a master, from the Liberty views read by the settings
proc cell_function {master} {
  foreach lib $::libs {
    if {[string match *.gz $lib]} {
      set text [exec zcat $lib]
    } else {
      set file [open $lib]
      set text [read $file]
      close $file
    }
    set at [string first "cell ($master)" $text]
    if {$at < 0} {
      continue
    }
    if {![regexp -start $at {function : "([^"]*)"} $text -> function]} {
      break
    }
    return $function
  }
  error "meco: no function for $master in the Liberty views"
}

# Liberty sum of products to a Tcl expression of the pin values in the array named by values
proc function_value {function values_name} {
  upvar $values_name values
  if {![regexp {^[A-Za-z0-9_ ()!*+]*$} $function]} {
    error "meco: unread function $function"
  }
  set expression [string map {* && + ||} $function]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$values(\1)}]
  return [expr [subst -nocommands -nobackslashes $expression]]
}

# True when the gate's output depends on its pins on the two bit-4 nets only through the OR of those nets,
# which is the inverted carry into bit 5 (the nets are QN). Other inputs are set by net, not by pin, since
# synthesis ties some pins together.
proc reads_inverted_carry {inst sum_nets carry_nets} {
  set function [cell_function [[$inst getMaster] getName]]
  set others {}
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net ni $sum_nets && $net ni $carry_nets && [$net getName] ni $others} {
      lappend others [$net getName]
    }
  }
  for {set code 0} {$code < (1 << [llength $others])} {incr code} {
    set seen {}
    foreach {sum carry} {0 1 1 0 1 1 0 0} {
      array unset values
      foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net in $sum_nets} {
          set values($pin) $sum
        } elseif {$net in $carry_nets} {
          set values($pin) $carry
        } else {
          set values($pin) [expr {($code >> [lsearch $others [$net getName]]) & 1}]
        }
      }
      lappend seen [function_value $function values]
    }
    # (0,1), (1,0) and (1,1) give the same output and (0,0) may differ
    if {[lindex $seen 0] != [lindex $seen 1] || [lindex $seen 1] != [lindex $seen 2]} {
      return 0
    }
  }
  return 1
}

# Where the carry is a gate of its own, a spare of the revised kind takes its place. Where synthesis folded
# it into other gates, each of them reads the two bit-4 nets only through their OR, the inverted carry, and
# the revised inverted carry is their AND: an AND2x2 spare forms it from the two QN nets and drives every
# pin that read them.
set patches [dict create]
set used [dict create]
dict for {merger registers} $mergers {
  set sum_nets [buffered_nets [dict get $registers sum]]
  set carry_nets [buffered_nets [dict get $registers carry]]
  set gates [carry_gate $sum_nets $carry_nets]
  if {[llength $gates] == 1} {
    set gate [lindex $gates 0]
    set kind [master_kind $gate]
    if {![dict exists $revisions [regsub {x[0-9p]+$} $kind ""]]} {
      error "meco: merger $merger forms the carry into bit 5 in [inst_name $gate] ($kind), which has no revision here"
    }
    set spare [nearest_spare [dict get $revisions [regsub {x[0-9p]+$} $kind ""]] $gate]
    dict set used [$spare getName] 1
    dict set patches $merger [dict create gate $gate spare $spare carry [[output_iterm $gate] getNet] \
      distance [distance_um $spare $gate]]
    puts [format "merger %d: carry into bit 5 in %s (%s) on %s, revised by %s (%s) at %.1f um" $merger [inst_name $gate] \
      $kind [[[output_iterm $gate] getNet] getName] [inst_name $spare] [master_kind $spare] [distance_um $spare $gate]]
    continue
  }

  set loads [bit4_loads $sum_nets $carry_nets]
  if {[dict size $loads] == 0} {
    error "meco: merger $merger has no gate on bit 4's sum and carry"
  }
  set folded {}
  dict for {name iterms} $loads {
    set inst [$block findInst $name]
    if {![reads_inverted_carry $inst $sum_nets $carry_nets]} {
      error "meco: merger $merger folds bit 4's sum and carry into [inst_name $inst] ([master_kind $inst]) other than\
        through their OR"
    }
    lappend folded $inst
  }
  set gate [lindex $folded 0]
  set spare [nearest_spare AND2x2 $gate]
  dict set used [$spare getName] 1
  dict set patches $merger [dict create gate $gate gates $folded loads $loads spare $spare \
    sum [dict get $registers sum] carry_register [dict get $registers carry] \
    carry [[output_iterm $gate] getNet] distance [distance_um $spare $gate]]
  puts [format "merger %d: carry into bit 5 folded into %s, revised by %s (%s) at %.1f um" $merger \
    [join [lmap inst $folded {format "%s (%s)" [inst_name $inst] [master_kind $inst]}] ", "] \
    [inst_name $spare] [master_kind $spare] [distance_um $spare $gate]]
}

# slack of the changed paths: through each carry net, setup at SS and hold at FF
# Shift mode holds the scan enable, so no path runs through the carry there.
proc path_slack {net scene side} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $side -scenes $scene \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "meco: no $side path through [$net getName] at $scene"
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
}

set path_scenes {setup slow max hold fast min}
proc record_paths {phase} {
  dict for {merger patch} $::patches {
    foreach {label scene side} $::path_scenes {
      dict set ::path_slack $merger $phase $label [path_slack [dict get $patch carry] $scene $side]
    }
  }
}

# worst slack of the whole layout
set design_scenes {{setup func} slow max {setup shift} shift_slow max {hold func} fast min {hold shift} shift_fast min}
proc record_design {phase} {
  foreach {label scene side} $::design_scenes {
    dict set ::design_slack $phase $label [lindex [corner_slack $scene $side] 0]
  }
  dict set ::design_slack $phase electrical [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

extract_parasitics -ext_model_file $kit_rules -for_timing
record_paths before
record_design before

# start state, to show that no cell moved or changed and which nets did
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]]
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [inst_state $inst]
}

# the patch
# Each spare leaves its tie net and takes the replaced gate's inputs and output; the replaced gate stays
# where it is with its output open.
global_route -congestion_report_file $build_dir/9_meco.congestion.rpt
global_route -start_incremental
set touched [dict create]
set start_pins [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $net
    dict set ::start_pins [$net getName] [net_pins $net]
  }
}

dict for {merger patch} $patches {
  set gate [dict get $patch gate]
  set spare [dict get $patch spare]
  $spare setDoNotTouch 0
  # tie nets are dont_touch too, and stay so for the spares left on them
  foreach iterm [input_iterms $spare] {
    set tie [$iterm getNet]
    touch $tie
    if {$tie ne "NULL"} {
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
  }

  # folded carry: the spare's AND2 of the QN nets drives every pin that read them
  if {[dict exists $patch gates]} {
    set inverted [odb::dbNet_create $block meco_inverted_carry_$merger]
    touch $inverted
    foreach {pin key} {A sum B carry_register} {
      touch [dict get $patch $key]
      [$spare findITerm $pin] connect [dict get $patch $key]
    }
    [output_iterm $spare] connect $inverted
    dict for {name iterms} [dict get $patch loads] {
      foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $inverted
      }
    }
    continue
  }

  foreach iterm [input_iterms $gate] {
    touch [$iterm getNet]
    [$spare findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set carry [dict get $patch carry]
  touch $carry
  [output_iterm $gate] disconnect
  [output_iterm $spare] connect $carry
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/9_meco.congestion.rpt
detailed_route -output_drc $build_dir/9_meco.drc.rpt -verbose 0

# antennas: the kit's technology LEF has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $build_dir/9_meco.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/9_meco.drc.rpt -verbose 0
  set antennas [check_antennas -report_file $build_dir/9_meco.antenna.rpt]
}
set violations [count_router_violations $build_dir/9_meco.drc.rpt]

# metal only: every cell where it was, of the same master
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] ne [inst_state $inst]} {
    incr changed_insts
    puts "meco: [inst_name $inst] differs from the start"
  }
}
dict for {name state} $start_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_insts
    puts "meco: $name was removed"
  }
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

write_final_stage 9_meco

# timing on the raised extraction rules
extract_parasitics -ext_model_file $kit_rules -for_timing
record_paths after
record_design after
report_clock_figures $build_dir/9_meco.clocks.rpt
set timing_report $build_dir/9_meco.timing.rpt
file delete $timing_report
dict for {merger patch} $patches {
  set carry [get_nets [[dict get $patch carry] getName]]
  foreach {label scene side} $path_scenes {
    report_checks -through $carry -path_delay $side -scenes $scene -fields {slew cap fanout} >> $timing_report
  }
}
write_summary 9_meco - $violations
set minutes [expr {([clock seconds] - $started) / 60.0}]

# report
set report [open $build_dir/9_meco.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}
out "Metal-only ECO of [file normalize $build_dir/start.odb]"
out ""
out "Spares used, by merger"
out [format "%-7s %-34s %-14s %-34s %-14s %9s" merger gate master spare master "distance"]
dict for {merger patch} $patches {
  set spare [dict get $patch spare]
  set gates [expr {[dict exists $patch gates] ? [dict get $patch gates] : [list [dict get $patch gate]]}]
  foreach gate $gates {
    out [format "%-7d %-34s %-14s %-34s %-14s %6.1f um" $merger [inst_name $gate] [master_kind $gate] \
      [inst_name $spare] [master_kind $spare] [distance_um $spare $gate]]
  }
}
out ""
out "Nets changed"
dict for {name net} $touched {
  set before [lmap pin [dict get $start_pins $name] {format %s/%s [inst_name [lindex $pin 0]] [lindex $pin 1]}]
  set after [lmap pin [net_pins $net] {format %s/%s [inst_name [lindex $pin 0]] [lindex $pin 1]}]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  out [format "  %-24s %s%s" $name [expr {$gained eq "" ? "" : "gains [join $gained {, }]"}] \
    [expr {$lost eq "" ? "" : "[expr {$gained eq "" ? "" : "; "}]loses [join $lost {, }]"}]]
}
out ""
out "Changed paths, through each carry net, slack in ps (kit-update capacitance)"
out [format "%-7s %-14s %10s %10s  %s" merger check before after endpoint]
dict for {merger phases} $path_slack {
  foreach {label scene side} $path_scenes {
    lassign [dict get $phases before $label] before
    lassign [dict get $phases after $label] after endpoint
    out [format "%-7d %-14s %10.1f %10.1f  %s" $merger "$label" $before $after $endpoint]
  }
}
out ""
out "Whole layout, worst slack in ps"
out [format "%-14s %10s %10s" check before after]
foreach {label scene side} $design_scenes {
  out [format "%-14s %10.1f %10.1f" $label [dict get $design_slack before $label] [dict get $design_slack after $label]]
}
out [format "%-14s %10d %10d" "slew, load, fanout" [dict get $design_slack before electrical] [dict get $design_slack after electrical]]
out ""
out "Cells added, removed, moved or resized $changed_insts; nets changed [dict size $touched], left unrouted $unrouted"
out "Router violations $violations, antenna violations $antennas"
out [format "Stage time %.1f min" $minutes]
close $report

set worst [tcl::mathfunc::min {*}[lmap {label scene side} $design_scenes {dict get $design_slack after $label}]]
if {$changed_insts > 0 || $unrouted > 0 || $violations > 0 || $antennas > 0
    || [dict get $design_slack after electrical] > 0 || $worst < 0} {
  error "meco: $changed_insts cells changed, $unrouted nets unrouted, $violations router and $antennas antenna\
    violations, [dict get $design_slack after electrical] slew, load or fanout violations, worst slack\
    [format %.1f $worst] ps"
}
