set_thread_count 4
suppress_message STA 1212

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set signoff_dir build/signoff/gmm_slice_meco
set out_dir build/feco/measure
file mkdir $out_dir

# routed metal-only ECO, loaded as its sign-off loads it
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def build/meco/9_meco.def

# slow corner
# The sequential libraries are the sign-off's own copies, which drop the condition on the clock gates'
# CLK to GCLK arcs, so the gated clocks arrive as sign-off times them.
set seq_dir $signoff_dir/liberty$platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# constraints after the parasitics, as the port delays follow the extracted tree
read_spef $signoff_dir/parasitics/SS.spef
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source constraints/gmm_slice.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints ask for clock arrivals, after which the timer keeps its reduced nets, so the parasitics are
# read again as sign-off does.
read_spef $signoff_dir/parasitics/SS.spef

# registers by name
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
proc register {pattern} {
  set found [lsort -dictionary [dict keys $::registers $pattern]]
  if {[llength $found] != 1} {
    error "feco_stage_timing: $pattern matches [llength $found] registers"
  }
  return [dict get $::registers [lindex $found 0]]
}
proc pin {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# late arrival of a rising launch edge, worst of both transitions
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set worst ""
  foreach {line clock edge rise fall} [regexp -all -inline {\((\S+) (\^)\) r \S+:(\S+) f \S+:(\S+)} $text] {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "feco_stage_timing: no arrival at [get_full_name $pin]"
  }
  return $worst
}

# nearest clock gate up the clock pin's tree, or the port
proc clock_source {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [get_full_name [get_ports -of_objects $net]]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# running to score_data, bit by bit
set report [open $out_dir/stage_timing.$mode.txt w]
puts $report "mode $mode, SS, SS.spef of gmm_slice_meco, times in ps from the launch edge"
puts $report ""
puts $report "running to score_data D"
puts $report [format "%-6s %-4s %8s %8s %8s %8s %8s %8s %8s %8s  %s" merger bit clk_run QN inv_out D clk_score \
  required slack window cells]
set worst_slack ""
foreach f {0 1 2 3} {
  set summary($f,D) ""
  set summary($f,inv) ""
  set summary($f,QN) ""
  set summary($f,required) ""
  set summary($f,window) ""
  for {set bit 0} {$bit < 16} {incr bit} {
    set running [register "g_merger\\\[$f\\\].u_logadd.running\\\[$bit\\\]*"]
    set word [register "u_score_buffer.score_data\\\[[expr {16 * $f + $bit}]\\\]*"]
    set end [lindex [find_timing_paths -from $running -to [pin $word D] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      error "feco_stage_timing: no path from [get_full_name $running] to [get_full_name $word]/D"
    }
    set points [get_property $end points]
    if {[llength $points] < 4} {
      error "feco_stage_timing: [get_full_name $running] reaches [get_full_name $word]/D through no cell"
    }
    set cells [lmap point [lrange $points 1 end-1] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[get_property [get_property $point pin] direction] ne "output"} continue
      get_property [get_property $cell liberty_cell] name
    }]
    set arrival_qn [get_property [lindex $points 0] arrival]
    set arrival_inv [get_property [lindex $points 2] arrival]
    set arrival_d [get_property [lindex $points end] arrival]
    set required [sta::time_sta_ui [$end data_required_time]]
    set slack [get_property $end slack]
    set clock_score [sta::time_sta_ui [[$end target_clk_path] arrival]]
    set clock_running [late_arrival [pin $running CLK]]
    set window [expr {$required - 20.0 - $arrival_inv}]
    puts $report [format "%-6d %-4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $f $bit $clock_running \
      $arrival_qn $arrival_inv $arrival_d $clock_score $required $slack $window [join $cells ,]]
    foreach {key value better} [list D $arrival_d > inv $arrival_inv > QN $arrival_qn > required $required < \
      window $window <] {
      if {$summary($f,$key) eq "" || [expr "$value $better $summary($f,$key)"]} {
        set summary($f,$key) $value
      }
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
}
puts $report ""
puts $report "per merger: worst arrivals, least required time at D, required less 20 ps, and the least"
puts $report "window from the inverter output to required less 20 ps, taken bit by bit"
puts $report [format "%-6s %8s %8s %8s %8s %8s %8s" merger QN inv_out D required budget window]
foreach f {0 1 2 3} {
  puts $report [format "%-6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $f $summary($f,QN) $summary($f,inv) $summary($f,D) \
    $summary($f,required) [expr {$summary($f,required) - 20.0}] $summary($f,window)]
}
puts $report [format "worst slack of the 64 paths %.1f" $worst_slack]

# the running value's other loads close the merger's loop, and a new load on its nets slows them
puts $report ""
puts $report "running to every other endpoint, worst setup slack per merger"
foreach f {0 1 2 3} {
  set sources [dict values [dict filter $registers key "g_merger\\\[$f\\\].u_logadd.running\\\[*"]]
  set worst ""
  set worst_end ""
  foreach end [find_timing_paths -from $sources -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[string match u_score_buffer.score_data* $endpoint]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $endpoint
    }
  }
  puts $report [format "%-6d %8.1f  %s" $f $worst $worst_end]
}

# registers that the offset's flops will sit beside, with their clocks
puts $report ""
puts $report "offset-related registers: late clock arrival, late arrival at QN, and the nearest clock gate"
puts $report [format "%-60s %8s %8s  %s" register clk QN clock]
set patterns {
  {u_loader.u_parser.g_copy\[*\].copy_index_shift\[*}
  {u_loader.u_parser.g_copy\[*\].copy_distance_shift\[*}
  {u_loader.u_parser.stream_index_shift\[*}
  {u_loader.u_parser.stream_distance_shift\[*}
  {g_merger\[*\].u_logadd.set\[2\]*}
  {g_merger\[*\].u_logadd.running\[*}
}
foreach pattern $patterns {
  set names [lsort -dictionary [dict keys $registers $pattern]]
  if {![llength $names]} {
    error "feco_stage_timing: no register matches $pattern"
  }
  foreach name $names {
    set cell [dict get $registers $name]
    set clock_pin [pin $cell CLK]
    puts $report [format "%-60s %8.1f %8.1f  %s" $name [late_arrival $clock_pin] [late_arrival [pin $cell QN]] \
      [clock_source $clock_pin]]
  }
}
close $report

# both modes in one table, as far as they have been measured
set table [open $out_dir/stage_timing.txt w]
foreach part {func shift} {
  if {[file exists $out_dir/stage_timing.$part.txt]} {
    set file [open $out_dir/stage_timing.$part.txt]
    puts $table [read $file]
    close $file
  }
}
close $table
