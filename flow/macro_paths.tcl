source [file dirname [info script]]/settings.tcl

# worst setup slack of the parameter word's three stages, from the bank macros' pins to the lane inputs,
# on a placed stage with estimated wires
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_design_db $stage
estimate_parasitics -placement

set report [open $build_dir/$stage.macro_paths.rpt w]
foreach {name patterns} {
  "macro to capture" {u_operand_select.west_capture* u_operand_select.east_capture*}
  "capture to select" {u_operand_select.out_param*}
  "select to lane input" {*.u_lane.mean_in* *.u_lane.precision_in*}
} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "macro paths: no register matches $patterns"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set line [format "macro paths: %-22s %5d endpoints, worst slack %6.1f ps, from %s to %s" $name [llength $pins] \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $line
  puts $report $line
}
close $report
