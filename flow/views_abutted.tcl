source [file dirname [info script]]/views_settings.tcl

# two copies of the block abutted east-west, timed through the pass-through with the hand-off views
set corner $::env(VIEWS_CORNER)
set abutted_dir $build_dir/abutted
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set abutted_dir $::env(VIEWS_CHECK_DIR)
}
file mkdir $abutted_dir

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set model $::env(VIEWS_MODEL)
read_liberty $model
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)

# top netlist: the west copy's pass-through outputs drive the east copy's inputs
set outputs [lsort [lmap pin [get_lib_pins */$design/pt_out_*] {get_name $pin}]]
if {[llength $outputs] == 0} {
  error "views: $model has no pass-through outputs"
}
set widths [dict create]
foreach output $outputs {
  if {[regexp {^(\w+)\[(\d+)\]$} $output - bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set widths $output 0
  }
}
set file [open $abutted_dir/pair.v w]
puts $file "module ${design}_pair (fab_clk);"
puts $file "  input fab_clk;"
set west_pins [list ".fab_clk(fab_clk)"]
set east_pins [list ".fab_clk(fab_clk)"]
dict for {output width} $widths {
  set net [string map {pt_out_ pt_} $output]
  puts $file "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$net;"
  lappend west_pins ".$output\($net)"
  lappend east_pins ".[string map {pt_out_ pt_in_} $output]\($net)"
}
puts $file "  $design u_west ([join $west_pins {, }]);"
puts $file "  $design u_east ([join $east_pins {, }]);"
puts $file "endmodule"
close $file
read_verilog $abutted_dir/pair.v
link_design ${design}_pair

# the east copy's origin on the west copy's east edge, so each pair of pins meets at the edge
set block [ord::get_db_block]
set width [[[$block findInst u_west] getMaster] getWidth]
foreach {name x} [list u_west 0 u_east $width] {
  set inst [$block findInst $name]
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
}

# wires between the copies from the pin positions, with the level's layer values
source $::env(VIEWS_LAYER_RC)
set_wire_rc -signal -layer M6
estimate_parasitics -placement

# the block's fabric clock, uncertainty, derates and input driver, from its hand-off constraints
# Both copies take the clock at their pins at the same time, as the chip's tree balances two equal
# insertion delays, and the model's arcs carry each copy's own tree from its pin.
set file [open $build_dir/$design.func.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty) .*fab_clk} $line] ||
      [regexp {^set_timing_derate -(early|late) -(cell|net)_delay [\d.]+$} $line]} {
    puts $line
    eval $line
  } elseif {[regexp {^(set_driving_cell .*) \[all_inputs\]$} $line - command]} {
    puts "$command \[get_ports fab_clk\]"
    eval $command [get_ports fab_clk]
  }
}
close $file

# The clock is propagated, so it reaches both pins through the top net alone. As an ideal clock, the
# models' insertion delays would move each pin's edge, the late one at launch and the early at capture.
set_propagated_clock [all_clocks]
foreach name {u_west u_east} {
  set pin [get_pins $name/fab_clk]
  puts "fab_clk at $name: late [format %.2f [get_property $pin arrival_max_rise]],\
    early [format %.2f [get_property $pin arrival_min_rise]] ps"
}

# every pass-through bit at the east copy's input
set file [open $abutted_dir/$corner.tsv w]
puts $file [join {pin setup hold} \t]
set count 0
foreach output $outputs {
  set pin [get_pins u_east/[string map {pt_out_ pt_in_} $output]]
  set row [list [get_full_name $pin]]
  foreach delay {max min} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "views: [get_full_name $pin] has [llength $ends] $delay paths"
    }
    lappend row [format %.2f [get_property [lindex $ends 0] slack]]
  }
  puts $file [join $row \t]
  incr count
}
close $file
puts "abutted pass-through at $corner: $count paths"

report_checks -path_delay max -format full_clock_expanded -fields {slew cap}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap}
