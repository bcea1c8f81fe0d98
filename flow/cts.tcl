source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_stage_db 4_place
read_func_sdc
source $layer_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

buffer_bare_inputs
detailed_placement

# SRAM clock pins off the tree
# They are hung on early leaves once the tree stands, so that the 50 ps hold of their inputs comes from
# the clock and not from buffer chains.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [inst_name $inst]] -filter is_clock] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend sram_clocks [list $inst $iterm [[$iterm getNet] getName] [get_full_name $pin]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# lockup latches off the tree too
# Each one joins the leaf of the flop that launches into it once the tree stands, so that it needs no
# branch of its own.
set lockups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_cell} {
    continue
  }
  set launch [[[$inst findITerm D] getNet] getFirstOutput]
  for {set depth 0} {$depth < 8 && $launch ne "NULL" && [[$launch getInst] findITerm CLK] eq "NULL"} {incr depth} {
    set launch [[[[$launch getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$launch eq "NULL" || [[$launch getInst] findITerm CLK] eq "NULL"} {
    error "cts: no flop launches into [inst_name $inst]"
  }
  lappend lockups [list [$inst findITerm CLK] [[$launch getInst] findITerm CLK]]
  [$inst findITerm CLK] disconnect
}
puts "cts: [llength $lockups] lockup latches taken off the tree"

# clock trees
# A tree planned for the pipeline is built without the data paths. The timing-driven builder parks whole
# gated branches up to 60 ps apart by the timer, which reads 14 ps to the builder, and hold repair pays for
# it on every short transfer between them.
build_clock_trees $clock_buffers $clock_root_buffer $clock_max_slew $clock_max_skew $clock_plan $clock_leaf_sinks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach pair $lockups {
  lassign $pair latch flop
  $latch connect [$flop getNet]
}

# SRAM clocks on early leaves
# Each SRAM takes the tree net of its own clock, ungated and within reach, that arrives latest at SS while it
# still leads the registers' mean by the lead (else the earliest), through a buffer of its own so that the
# pin's load stays off the tree.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc root_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set ::clock_tree_built 1
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lassign [[$driver getInst] getLocation] x y
    dict lappend candidates [root_port $net] [list $net $name $x $y]
  }
}
foreach entry $sram_clocks {
  lassign $entry inst iterm clock_net pin_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1.5 : 1.5}]
  set target [expr {[mean_clock_arrival $clock_net slow] - $sram_clock_lead}]
  set nearby {}
  foreach candidate [dict get $candidates $clock_net] {
    lassign $candidate net name x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance <= $sram_clock_reach} {
      lappend nearby $net
    }
  }
  if {[llength $nearby] == 0} {
    error "cts: no ungated tree net of $clock_net within $sram_clock_reach um of [inst_name $inst]"
  }
  $iterm connect [lindex $nearby 0]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($pin_x) / $dbu + $side}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock]
  set input [$block findITerm [get_full_name $buffer]/A]
  set arrivals {}
  foreach net $nearby {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lappend arrivals [list [get_property [get_pins $pin_name] arrival_max_rise] $net]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set best [lindex $arrivals 0]
  foreach arrival $arrivals {
    if {[lindex $arrival 0] <= $target} {
      set best $arrival
    }
  }
  lassign $best arrival net
  $input disconnect
  $input connect $net
  puts [format "cts: %s clocked from %s, %.1f ps ahead of the registers' mean" [inst_name $inst] [$net getName] \
    [expr {$target + $sram_clock_lead - $arrival}]]
}
estimate_parasitics -placement

# port budgets follow the tree
read_modes
estimate_parasitics -placement
report_slvt cts

# repair: setup at SS, hold at FF and in shift
repair_design
repair_timing -setup
report_slvt "cts setup repair"

# Launch gates are moved once setup is repaired. Moved before it, they left the repair with nothing to
# mend, and the decoder ports kept slow cells that routing then brought to +2.6 ps.
if {$clock_plan eq "pipeline"} {
  source [file dirname [info script]]/gate_skew.tcl
  estimate_parasitics -placement
}
repair_hold $hold_margin
report_slvt "cts hold repair"
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

report_clock_figures $build_dir/5_cts.clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/5_cts.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $build_dir/5_cts.timing.rpt
write_stage 5_cts
write_summary 5_cts - -
