source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_stage_db 6_repair
wires_before_modes routed
read_modes
source $layer_rc
set block [ord::get_db_block]

# fill every row gap, taps stay
# The cells' fill holds only the supply rails, which the rows' own rails cover, so no wire moves.
filler_placement $fill_cells
global_connect
check_placement
set violations [count_router_violations $build_dir/7_final.drc.rpt]

# No metal fill: the sign-off deck of the kit holds no density rule.
write_final_stage 7_final

extract_parasitics -ext_model_file $rc_rules -for_timing
report_clock_figures $build_dir/7_final.clocks.rpt
write_summary 7_final - $violations
if {$violations > 0} {
  error "finish: $violations router violations after fill"
}
