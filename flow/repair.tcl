source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_stage_db 6_route
wires_before_modes routed
read_modes
source $layer_rc
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup and hold on extracted wires, then the changed nets routed again
unset_dont_use $hold_cells
repair_on_extracted_wires $routed_hold_margin $rc_rules
set_dont_use $hold_cells

# Both modes hold scan_en constant, so no repair sees the slews of its tree, which sign-off judges. Where a
# plan sets a limit of its own, the tree is freed for one more repair of limits alone, under that limit.
if {$routed_max_transition ne ""} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    set_max_transition $routed_max_transition [current_design]
  }
  repair_limits_on_extracted_wires $rc_rules
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}
check_placement
set violations [count_router_violations $build_dir/6_repair.drc.rpt]
set antennas [check_antennas -report_file $build_dir/6_repair.antenna.rpt]
write_stage 6_repair

extract_parasitics -ext_model_file $rc_rules -for_timing
report_clock_figures $build_dir/6_repair.clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/6_repair.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $build_dir/6_repair.timing.rpt
write_summary 6_repair - $violations
if {$violations > 0 || $antennas > 0} {
  error "repair: $violations router violations and $antennas antenna violations left"
}
