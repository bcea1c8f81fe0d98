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
