source [file dirname [info script]]/settings.tcl

# setup slack at SS by pipeline stage, by log-add loop and by decoder input
# A placed database is timed on placement estimates with ideal clocks, a routed one on extracted wires
# with the tree.
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
# The constraints' port delays follow the tree once it is built, from the register nearest the mean clock
# arrival on the extracted wires, so a routed stage is extracted before its constraints are read.
if {[string match 4_* $stage]} {
  read_design_db $stage
  estimate_parasitics -placement
} else {
  read_views
  read_db $build_dir/$stage.odb
  source $layer_rc
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

# pipeline stages by the registers or macro pins that end them, first match wins
set stages {
  "lane input"              {^u_lane_array\..*\.u_lane\.(feature_in|mean_in|precision_in)\[}
  "absolute difference"     {^u_lane_array\..*\.u_lane\.(distance|distance_weight)\[}
  "square rows"             {^u_lane_array\..*\.u_lane\.(square_sum|square_carry|square_odd|square_weight)}
  "square add"              {^u_lane_array\..*\.u_lane\.(square_upper|square_lowest|product_weight)}
  "products"                {^u_lane_array\..*\.u_lane\.product_(sum|carry)\[}
  "column sum"              {^u_lane_array\..*\.u_column\.quad_(sum|carry)\[}
  "accumulate"              {^u_lane_array\..*\.u_column\.accumulator_(sum|carry)\[}
  "distance add"            {^u_lane_array\..*\.u_column\.distance\[}
  "distance shift"          {^u_lane_array\..*\.u_column\.scaled_(distance|overflow)}
  "score"                   {^u_lane_array\..*\.u_column\.score\[}
  "lane array control"      {^u_lane_array\.}
  "log-add difference"      {^g_merger\[\d+\]\.u_logadd\.(difference|maximum_1)}
  "log-add magnitude"       {^g_merger\[\d+\]\.u_logadd\.(index|fraction_2|far|maximum_2)}
  "log-add table read"      {^g_merger\[\d+\]\.u_logadd\.(table_low|table_high|fraction_3|maximum_3)}
  "log-add interpolation"   {^g_merger\[\d+\]\.u_logadd\.(interpolation_sum|interpolation_carry|maximum_4)}
  "log-add final add"       {^g_merger\[\d+\]\.u_logadd\.running}
  "log-add control"         {^g_merger\[\d+\]\.}
  "operand select"          {^u_operand_select\.}
  "parameter banks"         {^g_set\[}
  "frame buffer"            {^u_frame_buffer\.}
  "sequencer"               {^u_sequencer\.}
  "score buffer"            {^u_score_buffer\.}
  "parameter parser"        {^u_loader\.u_parser\.}
  "parameter FIFO"          {^u_loader\.u_fifo\.}
  "loader"                  {^u_loader\.}
  "pass-through"            {^u_passthrough\.}
  "resets"                  {^u_(core|fab)_reset}
}
set loop_stages {"log-add difference" "log-add magnitude" "log-add table read" "log-add interpolation"
                 "log-add final add"}

proc stage_of {name} {
  foreach {stage pattern} $::stages {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  return other
}

# worst slack and endpoint count by stage, and by merger and loop stage
set worst [dict create]
set count [dict create]
set loops [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $pin direction] eq "output"} {
    continue
  }
  set name [string map {\\ ""} [get_full_name [get_property $pin instance]]]
  set slack [sta::time_sta_ui [$end slack]]
  set group [stage_of $name]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  dict incr count $group
  if {[regexp {^g_merger\[(\d+)\]} $name -> merger] && $group in $loop_stages} {
    set key [list $merger $group]
    if {![dict exists $loops $key] || $slack < [dict get $loops $key]} {
      dict set loops $key $slack
    }
  }
}

set report [open $build_dir/$stage.stages.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}

out "setup slack at SS by stage, ps ($stage)"
foreach {group pattern} [concat $stages {other {}}] {
  if {[dict exists $worst $group]} {
    out [format "  %-24s %8.1f  %6d endpoints" $group [dict get $worst $group] [dict get $count $group]]
  }
}

# The five stages of a merger close one loop, so their slacks are summed merger by merger.
out "log-add loop, sum of the five stages' worst slack, ps"
set mergers [lsort -integer -unique [lmap key [dict keys $loops] {lindex $key 0}]]
set worst_sum ""
foreach merger $mergers {
  set sum 0.0
  set parts {}
  foreach group $loop_stages {
    set slack [dict get $loops [list $merger $group]]
    set sum [expr {$sum + $slack}]
    lappend parts [format %.1f $slack]
  }
  out [format "  merger %d: %8.1f  (%s)" $merger $sum [join $parts " "]]
  if {$worst_sum eq "" || $sum < $worst_sum} {
    set worst_sum $sum
  }
}
out [format "  worst loop %.1f ps" $worst_sum]

# logic of the loop: every gate in the fan-in of the five stages' data pins, up to the registers
set loop_pins {}
foreach cell [get_cells -filter is_sequential *] {
  if {[stage_of [string map {\\ ""} [get_full_name $cell]]] in $loop_stages} {
    lappend loop_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
set loop_cells 0
set loop_slvt 0
foreach cell [get_fanin -to $loop_pins -flat -only_cells] {
  if {[get_property $cell is_sequential]} {
    continue
  }
  incr loop_cells
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr loop_slvt
  }
}
out [format "  loop logic: %d cells, %d SLVT" $loop_cells $loop_slvt]

# decoder inputs: the part of the period left inside the block is the period less uncertainty and the
# input delay, so internal path plus setup is that less the slack
set file [open $sdc_func]
set text [read $file]
close $file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $text -> uncertainty]} {
  error "stage_slack: no setup uncertainty of core_clk in $sdc_func"
}
set budget [expr {[get_property [get_clocks core_clk] period] - $uncertainty - 380.0}]
out [format "decoder inputs, internal path plus setup against %.0f ps" $budget]
foreach port [get_ports {frm_valid frm_last frm_data[*] req_valid req_data[*] scr_ready}] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [string map {\\ ""} [get_full_name [get_property $end endpoint]]]
  set name [get_full_name $port]
  if {$name in {frm_valid frm_last req_valid scr_ready} || $slack < 20.0} {
    out [format "  %-14s %7.1f ps, slack %7.1f ps, to %s" $name [expr {$budget - $slack}] $slack $endpoint]
  }
}
close $report
