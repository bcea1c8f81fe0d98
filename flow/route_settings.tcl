set_thread_count 8
source [file join [file dirname [file dirname [file normalize [info script]]]] tools layout_hooks.tcl]

# slow and fast corners for the stages after placement
# The macros have one view, which serves both corners.
define_corners slow fast
set corner_libs {}
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      dict lappend corner_libs $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  dict lappend corner_libs $corner {*}$macro_libs
}

proc read_corner_views {} {
  dict for {corner files} $::corner_libs {
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_db {name} {
  read_corner_views
  read_db $::build_dir/$name.odb
}

proc read_func_sdc {} {
  with_output_to_variable ::sdc_log {
    read_sdc $::sdc_func
  }
  puts -nonewline $::sdc_log
}

# both modes once the tree stands: functional at the slow and fast corners, and shift at both
# Shift times the two clocks as one, so its hold checks between them are met only if the flow sees them.
set sdc_shift constraints/gmm_slice.shift.sdc
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_func_sdc
  set_propagated_clock [all_clocks]
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [dict get $::corner_libs slow]
    define_scene shift_fast -mode shift -liberty [dict get $::corner_libs fast]
  }
  read_sdc -mode shift $::sdc_shift
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# The port budgets' reference register is picked when the constraints are read, from the arrivals of that
# moment. With FLOW_REFERENCE_ON_WIRES set, or under the recovery plan, a stage first estimates or extracts its
# wires, so that the pick is the one sign-off makes on the extracted layout and not one made on cell delays alone.
proc wires_before_modes {kind} {
  if {![info exists ::env(FLOW_REFERENCE_ON_WIRES)] && $::power_plan ne "recovery"} {
    return
  }
  source $::layer_rc
  if {$kind eq "routed"} {
    extract_parasitics -ext_model_file $::rc_rules -for_timing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# slack figures: worst, total of the failing ends and their count, over the ends of one corner
proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $ends]]
}

# spares are counted apart, so that the cell figures compare with a layout without them
proc cell_counts {} {
  set cells 0
  set slvt 0
  set area 0.0
  set spares 0
  set spare_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $::spare_pattern [inst_name $inst]]} {
      incr spares
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $area [expr {100.0 * $slvt / $cells}] $spares $spare_area]
}

# one line per stage for the table of runs
proc write_summary {stage overflow drc} {
  lassign [corner_slack slow max] wns tns failing
  lassign [corner_slack fast min] hold_wns hold_tns hold_failing
  set shift_hold [tcl::mathfunc::min [lindex [corner_slack shift_slow min] 0] [lindex [corner_slack shift_fast min] 0]]
  lassign [cell_counts] cells area slvt spares spare_area
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps (FF), %.1f ps in shift; overflow %s;\
    DRC %s; %d cells, %.1f um2, SLVT %.1f%%; %d spares, %.1f um2" $stage $wns $tns $hold_wns $shift_hold $overflow $drc \
    $cells $area $slvt $spares $spare_area]
  puts $line
  set file [open $::build_dir/$stage.summary w]
  puts $file $line
  close $file
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 75
set clock_max_skew 20
# the tree builder's own bound on the registers that one leaf drives, unless a plan sets one
set clock_leaf_sinks {}
if {$floorplan_plan eq "compact"} {
  # Under the updated kit's wire capacitance the builder's own clustering gave 968 tree cells against the
  # base's 626. Leaves of at most 30 registers, the base's mean, gave 733 at the same 72 ps register slew.
  set clock_leaf_sinks 30
}
# SRAM clocks hang on tree nets this much ahead of the registers' mean arrival at SS, behind a buffer of their own
set sram_clock_lead 60
set sram_clock_reach 300
set sram_clock_buffer BUFx4_ASAP7_75t_L
# A tree planned for the pipeline delays a launching gate by whole buffers, where at least this many ends
# into another gate miss hold, and keeps the paths that it launches this far above zero setup slack at SS.
# The repair's need is counted in steps of 12 ps, about one hold cell at FF.
set gate_skew_buffer BUFx4_ASAP7_75t_L
set gate_skew_min_ends 8
set gate_skew_max_buffers 3
set gate_skew_margin 0
set gate_skew_hold_step 12
set gate_skew_setup_floor 40
# Hold is repaired without a margin on estimates, which read up to 14 ps better than extraction after
# detailed routing, and the ends left are repaired on extracted wires with a small margin for sign-off.
# Any margin from 0 up pads every end that meets hold narrowly, 1,301 buffers on estimates and 1,521 on
# extracted wires in one layout, so the estimates get a margin just under 0 and the extracted wires pad
# only the ends that miss their margin.
set hold_margin -0.5
set routed_hold_margin 3
# With the pipeline tree, sign-off read a pass-through input's hold 2.5 ps (base) and 4.3 ps (grade) under the
# flow's figure.
if {$power_plan eq "recovery" || $clock_plan eq "pipeline"} {
  set routed_hold_margin 6
}
# The platform bars every xp cell, and with it the delay cells, so hold repair strung two or three BUFx2
# where one HB4xp67 does. Hold repair alone may take them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# clock figures: per clock and corner the registers' mean, earliest and latest arrival, and how far the
# registers on port paths lie from the mean, macros left out as in sign-off
proc port_registers {} {
  set found {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    if {[lsearch -exact [lmap clock [all_clocks] {get_name $clock}] [$end path_group_name]] < 0} {
      continue
    }
    foreach pin [get_pins -of_objects [[get_property $end endpoint] instance]] {
      if {[get_property $pin is_register_clock]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

proc report_clock_figures {file_name} {
  set ports [port_registers]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        dict set macro_pins [inst_name $inst]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  set report [open $file_name w]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      if {$corner ni {slow fast}} {
        continue
      }
      set macros [dict filter $pins script {pin time} {expr {[dict exists $macro_pins [get_full_name $pin]]}}]
      set pins [dict filter $pins script {pin time} {expr {![dict exists $macro_pins [get_full_name $pin]]}}]
      set times [dict values $pins]
      set mean [::clock_arrival::mean $pins]
      set leads [lmap time [dict values $macros] {expr {$mean - $time}}]
      if {[llength $leads] > 0} {
        set line [format "%s %s: %d SRAM clock pins lead the registers' mean by %.1f to %.1f ps" $clock $corner \
          [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        puts $line
        puts $report $line
      }
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin time} $pins {
        if {[dict exists $ports [get_full_name $pin]]} {
          incr count
          if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin [get_full_name $pin]
          }
        }
      }
      set line [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps;\
        %d port registers, farthest %.1f ps from the mean (%s)" $clock $corner [dict size $pins] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $worst $worst_pin]
      puts $line
      puts $report $line
    }
  }
  close $report
}

proc report_slvt {step} {
  lassign [cell_counts] cells area slvt
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%" $step $cells $area $slvt]
}

# routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set m6_limit 85
set m6_cut_step 2.0
set m6_row_adjustment 0.35

# the band whose M6 is kept for the pass-through bus (m6_band_top in the settings)
proc bank_row_top {} {
  return [m6_band_top]
}

# M6 over the bank row, from the global route guides: at each cut across the row, the nets whose M6 guides
# cross it against the M6 tracks within the row's height
proc report_m6_bank_row {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_top [bank_row_top]
  set m6 [[$block getTech] findLayer M6]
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
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $m6 && [$box yMin] < $row_top} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set report [open $file_name w]
  set step [expr {round($::m6_cut_step * $dbu)}]
  set busiest 0.0
  set busiest_x 0
  set over 0
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set wires 0
    foreach span $spans {
      if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
        incr wires
      }
    }
    set usage [expr {100.0 * $wires / $tracks}]
    puts $report [format "x %.1f um: %d of %d tracks, %.1f%%" [expr {double($x) / $dbu}] $wires $tracks $usage]
    if {$usage > $busiest} {
      set busiest $usage
      set busiest_x $x
    }
    if {$usage >= $::m6_limit} {
      incr over
    }
  }
  set line [format "M6 over the bank row: %d tracks, busiest cut %.1f%% at x %.1f um, %d cuts at %d%% or more" \
    $tracks $busiest [expr {double($busiest_x) / $dbu}] $over $::m6_limit]
  puts $report $line
  close $report
  puts $line
  return $busiest
}

# the router's checker on the design as it stands; its report lists each violation
proc count_router_violations {file_name} {
  detailed_route -check_only -output_drc $file_name
  set count 0
  if {[file exists $file_name]} {
    set report [open $file_name]
    foreach line [split [read $report] \n] {
      if {[string match -nocase "*violation type*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# tracks over the adjusted capacity, summed over the congested gcell edges of a congestion report
proc adjusted_overflow {file_name} {
  set total 0
  set report [open $file_name]
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  close $report
  return $total
}

# Repairs can leave an input port's net shared by a buffer and other pins (core_rst_n with the reset
# synchronizers' clears), so an input still reaching more than one pin or a non-buffer gets its own buffer.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {core_clk fab_clk}} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] > 1 || ![string match BUF* [$master getName]]} {
      set base [string map {[ _ ] _} $name]
      insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_L -buffer_name ${base}_port -net_name ${base}_port
      puts "input $name buffered"
    }
  }
}

# netlist and layout of a finished stage, with the cells' own GDS in place of their abstracts
# The SRAM macros have no layout in the kit and stay empty, as black boxes.
set ::flow_dir [file dirname [file normalize [info script]]]
proc write_final_stage {name} {
  write_stage $name
  write_verilog -remove_cells [concat [list $::tap_cell] $::fill_cells] $::build_dir/$name.v
  set cell_gds [glob $::platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
  exec klayout -zz -r $::flow_dir/merge_gds.py \
    -rd def_file=$::build_dir/$name.def -rd out=$::build_dir/$name.gds -rd top=$::design \
    -rd tech_file=$::platform_dir/KLayout/asap7.lyt -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]] \
    -rd cells=[join $cell_gds] -rd empty=fakeram.* >@ stdout 2>@ stderr
}
