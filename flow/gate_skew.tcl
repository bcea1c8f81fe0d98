# launch gates of short transfers clocked later
# Where the registers of one clock gate pass data to those of another over paths that miss hold at FF, the
# launching gate gets clock buffers in front of it, one at a time. A buffer stays while it lowers the hold
# cells that the repair would need and the paths that the gate launches keep their setup floor at SS.
set block [ord::get_db_block]

# registers behind each clock gate
set registers_of {}
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [inst_name $inst]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        dict lappend registers_of $gate [inst_name $load]
        dict set gate_of [inst_name $load] $gate
      }
    }
  }
}

# hold cells the repair would need: every end short of the margin, in steps of one hold cell
proc hold_need {} {
  set need 0
  foreach scene {fast shift_fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $::gate_skew_margin] {
      set short [expr {$::gate_skew_margin - [sta::time_sta_ui [$end slack]]}]
      incr need [expr {int(ceil($short / $::gate_skew_hold_step))}]
    }
  }
  return $need
}

proc launched_setup {gate} {
  set pins {}
  foreach name [dict get $::registers_of $gate] {
    lappend pins {*}[get_pins -quiet $name/CLK]
  }
  set ends [find_timing_paths -from $pins -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# gate pairs by their ends that miss hold
set pairs {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $gate_skew_margin] {
  set start [get_property $end startpoint]
  if {[get_property $start direction] ne "output"} {
    continue
  }
  set launch [string map {\\ ""} [get_full_name [get_property $start instance]]]
  set capture [string map {\\ ""} [get_full_name [get_property [get_property $end endpoint] instance]]]
  if {[dict exists $gate_of $capture] && [dict exists $gate_of $launch]
      && [dict get $gate_of $capture] ne [dict get $gate_of $launch]} {
    dict incr pairs [list [dict get $gate_of $launch] [dict get $gate_of $capture]]
  }
}

# Gates of port registers stay, since the port budgets hold those registers near the clock's mean.
set port_gates {}
foreach pin [dict keys [port_registers]] {
  set name [string map {\\ ""} [file dirname $pin]]
  if {[dict exists $gate_of $name]} {
    dict set port_gates [dict get $gate_of $name] 1
  }
}

set need [hold_need]
puts "gate skew: $need hold cells needed before"
foreach {pair ends} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  if {$ends < $gate_skew_min_ends} {
    break
  }
  lassign $pair launch capture
  if {[dict exists $port_gates $launch]} {
    continue
  }
  set icg [$block findInst $launch]
  lassign [[$icg findITerm CLK] getAvgXY] found x y
  for {set step 0} {$step < $gate_skew_max_buffers} {incr step} {
    set buffer [insert_buffer -buffer_cell $gate_skew_buffer -load_pins [get_pins $launch/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_skew -net_name clknet_skew]
    estimate_parasitics -placement
    set after [hold_need]
    set setup [launched_setup $launch]
    if {$after >= $need || $setup < $gate_skew_setup_floor} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    puts [format "gate skew: %s one buffer later for %d ends into %s, %d hold cells needed, launched setup %.1f ps" \
      [inst_name $icg] $ends $capture $after $setup]
    set need $after
  }
}
