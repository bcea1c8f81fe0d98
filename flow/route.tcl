source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_stage_db 5_cts
wires_before_modes placed
read_modes
source $layer_rc
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5

# M6 over the bank row is kept for the pass-through bus: its capacity is cut further there, so that
# the channels' own nets keep to M2 and M4 where they can
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([bank_row_top]) / $dbu}]] -layer M6 -adjustment $m6_row_adjustment

# global route, then repair on its estimates
# Without -allow_congestion global_route stops where a gcell edge needs more wires than it has tracks.
# Over the adjusted capacity it only reports, and those tracks are counted in the summary.
global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup
report_slvt "route setup repair"
repair_hold $hold_margin
report_slvt "route hold repair"
buffer_bare_inputs
detailed_placement
check_placement

global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose
set overflow [adjusted_overflow $build_dir/6_route.congestion.rpt]
set m6_busiest [report_m6_bank_row $build_dir/6_route.m6.rpt]
if {$m6_busiest >= $m6_limit} {
  error "route: M6 over the bank row reaches [format %.1f $m6_busiest]%"
}

# antennas: the kit's technology LEF has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $build_dir/6_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

detailed_route -output_drc $build_dir/6_route.drc.rpt -verbose 1
set violations [count_router_violations $build_dir/6_route.drc.rpt]
set antennas [check_antennas -report_file $build_dir/6_route.antenna.rpt]
write_stage 6_route

# timing on extracted wires, after the database is written since extraction drops the router's patches
extract_parasitics -ext_model_file $rc_rules -for_timing
report_clock_figures $build_dir/6_route.clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/6_route.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $build_dir/6_route.timing.rpt
write_summary 6_route "0 ($overflow over the adjusted capacity)" $violations
if {$violations > 0 || $antennas > 0} {
  error "route: $violations router violations and $antennas antenna violations left"
}
