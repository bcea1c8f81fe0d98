source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_stage_db 6_repair
read_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# fill every row gap, taps stay
# The cells' fill holds only the supply rails, which the rows' own rails cover, so no wire moves.
filler_placement $fill_cells
global_connect
check_placement
set violations [count_router_violations $build_dir/7_final.drc.rpt]

# No metal fill: the sign-off deck of the kit holds no density rule.
write_stage 7_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/7_final.v

# layout, with the cells' own GDS in place of their abstracts
# The SRAM macros have no layout in the kit and stay empty, as black boxes.
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz -r [file dirname [info script]]/merge_gds.py \
  -rd def_file=$build_dir/7_final.def -rd out=$build_dir/7_final.gds -rd top=$design \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] -rd cells=[join $cell_gds] \
  -rd empty=fakeram.* >@ stdout 2>@ stderr

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_figures $build_dir/7_final.clocks.rpt
write_summary 7_final - $violations
if {$violations > 0} {
  error "finish: $violations router violations after fill"
}
