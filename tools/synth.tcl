# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
# PLATFORM_DIR names the ASAP7 platform, SYNTH_LIBERTY the slow corner's files (the macros' last)
# and SYNTH_VT the threshold flavours in the same order (L R, or L R SL).

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set flavours $::env(SYNTH_VT)
set_thread_count 4

# The first file gives the units, and the first flavour the flops.
read_liberty $::env(SYNTH_LIBERTY)

# cells
# Every flop must be a DFFHQN (or the reset synchronizers' DFFASRHQN), so that layout can swap it for
# an SDFH of the same drive. DFFHQx4 has no scan twin. Flops stay in the first flavour, and the
# fractional drives are barred as in the platform, for pin access.
set barred {DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
foreach flavour [lrange $flavours 1 end] {
  lappend barred DFF*_ASAP7_75t_$flavour
}
# A kit update's withdrawn cells, one name a line, are barred too.
if {[info exists ::env(SYNTH_WITHDRAWN)] && $::env(SYNTH_WITHDRAWN) ne ""} {
  set file [open $::env(SYNTH_WITHDRAWN)]
  lappend barred {*}[split [string trim [read $file]]]
  close $file
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[lindex $flavours 0] H] -low [list TIELOx1_ASAP7_75t_[lindex $flavours 0] L]

# wires from the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# SYNTH_MACROS names the level's macros
set macros {fakeram_256x64 fakeram7_64x256}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SYNTH_LAYER_RC)] && $::env(SYNTH_LAYER_RC) ne ""} {
  source $::env(SYNTH_LAYER_RC)
} else {
  source $platform/setRC.tcl
}

# registers
# Every register of the source keeps its name and polarity, so the sign-off netlist check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fab_rst_n}

read_rtl -top gmm_slice $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, as at sign-off, not from the clock ports.
# A small given latency makes ports count from the registers' edge and keeps the tree behind clock gates.
set_clock_latency 1 [all_clocks]

# clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical *u_icg*]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/gmm_slice.v

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
foreach clock {core_clk fab_clk} {
  report_checks -path_count 3 -to [all_registers -clock $clock -data_pins] > $out_dir/paths_$clock.txt
}

set cells 0
set flops 0
set macros 0
set slvt 0
set gates 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr flops
  }
  if {[string match {ICG*} $master]} {
    incr gates
  }
  if {[string match {*_ASAP7_75t_SL} $master]} {
    incr slvt
  }
}
set report [open $out_dir/gmm_slice.cells.txt w]
puts $report "flavours $flavours"
puts $report "standard_cells $cells"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_liberty_area_um2 [format %.1f $macro_area]"
puts $report "slvt_cells $slvt"
puts $report "slvt_share_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]"
foreach clock {core_clk fab_clk} {
  set worst 1e30
  foreach pin [all_registers -clock $clock -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts $report "register_setup_slack_${clock}_ps [format %.1f $worst]"
}
puts $report "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
close $report
