source [file dirname [info script]]/views_settings.tcl

# one corner, either the flat netlist with its parasitics or the timing model in a wrapper
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set boundary_dir $build_dir/boundary
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set boundary_dir $::env(VIEWS_CHECK_DIR)
}
file mkdir $boundary_dir

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $build_dir/$design.v
  link_design $design
  read_spef $build_dir/$design.$corner.spef
  read_sdc $build_dir/$design.func.sdc
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $boundary_dir/wrapper.v
  link_design ${design}_wrapper
  read_sdc $boundary_dir/wrapper.$corner.sdc
}
set_propagated_clock [all_clocks]

# clock arrival at each reference register, which the wrapper's port delays take over
if {$side eq "flat"} {
  set file [open $build_dir/$design.func.sdc]
  set text [read $file]
  close $file
  set file [open $boundary_dir/reference.$corner.tsv w]
  puts $file [join {clock pin late early} \t]
  set references [dict create]
  foreach {- clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  dict for {clock pin} $references {
    set clock_pin [get_pins $pin]
    puts $file [join [list $clock $pin \
      [format %.2f [get_property $clock_pin arrival_max_rise]] \
      [format %.2f [get_property $clock_pin arrival_min_rise]]] \t]
  }
  close $file
}

# worst slack of every data port, setup and hold, with the clock of its budget
proc worst_slack {direction delay port} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set clock_property startpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set clock_property endpoint_clock
  }
  set worst {none none}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set clock [get_property $end $clock_property]
      set worst [list $slack [expr {$clock eq "" ? "none" : [get_name $clock]}]]
    }
  }
  if {[lindex $worst 0] ne "none"} {
    lset worst 0 [format %.2f [lindex $worst 0]]
  }
  return $worst
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set rows {}
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {[lsearch -exact [concat $clock_ports VDD VSS] $port] >= 0} {
    continue
  }
  set direction [get_property $object direction]
  lassign [worst_slack $direction max $object] setup clock
  lassign [worst_slack $direction min $object] hold hold_clock
  if {$clock eq "none"} {
    set clock $hold_clock
  }
  lappend rows [join [list $port $direction $clock $setup $hold] \t]
}
set file [open $boundary_dir/$side.$corner.tsv w]
puts $file [join {port direction clock setup hold} \t]
puts $file [join [lsort $rows] \n]
close $file

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
