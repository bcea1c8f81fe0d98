# gatesyn tools/synth_delta.tcl OUT_DIR SDC TOP SOURCES..
# An ECO's delta, synthesized alone on the level's kit: the same libraries, barred cells and register
# rules as tools/synth.tcl, with the delta's own constraints.

lassign $argv out_dir sdc_file top
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set flavours $::env(SYNTH_VT)
set_thread_count 4

read_liberty $::env(SYNTH_LIBERTY)

# cells as in the level's synthesis
set barred {DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
foreach flavour [lrange $flavours 1 end] {
  lappend barred DFF*_ASAP7_75t_$flavour
}
if {[info exists ::env(SYNTH_WITHDRAWN)] && $::env(SYNTH_WITHDRAWN) ne ""} {
  set file [open $::env(SYNTH_WITHDRAWN)]
  lappend barred {*}[split [string trim [read $file]]]
  close $file
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[lindex $flavours 0] H] -low [list TIELOx1_ASAP7_75t_[lindex $flavours 0] L]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(SYNTH_LAYER_RC)] && $::env(SYNTH_LAYER_RC) ne ""} {
  source $::env(SYNTH_LAYER_RC)
} else {
  source $platform/setRC.tcl
}

# registers keep their names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources
read_sdc $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/paths.txt
