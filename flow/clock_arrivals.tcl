source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

# The tree step is timed on placement estimates, a routed stage on extracted wires.
set stage 7_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_stage_db $stage
read_modes
source $layer_rc
set block [ord::get_db_block]
if {[string match 5_* $stage]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $rc_rules -for_timing
}

# tree cells between a clock pin and its clock gate or port
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [inst_name $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return -
}

proc leaf {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return port:[[lindex [$net getBTerms] 0] getName]
  }
  return [inst_name [$driver getInst]]
}

proc arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set file [open $build_dir/$stage.arrivals.tsv w]
puts $file [join {kind clock pin x y leaf source slow fast} \t]
proc row {kind clock pin slow fast} {
  set iterm [[ord::get_db_block] findITerm [string map {\\ ""} [get_full_name $pin]]]
  if {[[$iterm getInst] isBlock]} {
    set kind sram
  }
  dict set ::written [get_full_name $pin] 1
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $::file [join [list $kind $clock [string map {\\ ""} [get_full_name $pin]] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
    [leaf $iterm] [clock_source $iterm] [format %.2f $slow] [format %.2f $fast]] \t]
}

# registers, as the clock figures take them
set written {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set sinks [::clock_arrival::sinks $clock]
  dict for {pin slow} [dict get $sinks slow] {
    row register $clock $pin $slow [dict get $sinks fast $pin]
  }
}

# clock gates and SRAM clock pins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [inst_name $inst]] -filter is_clock] {
    if {[dict exists $written [get_full_name $pin]]} {
      continue
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set slow [arrival $pin $clock slow]
      if {$slow ne ""} {
        row $kind $clock $pin $slow [arrival $pin $clock fast]
      }
    }
  }
}
close $file

# worst path into every register and macro pin: hold at FF, setup at SS
# Each line names the launching pin and the hold buffers in a row just before the end pin.
proc hold_chain {pin} {
  set iterm [[ord::get_db_block] findITerm [string map {\\ ""} [get_full_name $pin]]]
  set names {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    if {[string match hold* [[$driver getInst] getName]]} {
      lappend names [inst_name [$driver getInst]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}

set file [open $build_dir/$stage.paths.tsv w]
puts $file [join {check scene end start slack hold_buffers} \t]
foreach {check scene} {min fast max slow} {
  foreach end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] eq "output"} {
      continue
    }
    set start [get_property $end startpoint]
    set chain [expr {$check eq "min" ? [hold_chain $pin] : "-"}]
    puts $file [join [list $check $scene [string map {\\ ""} [get_full_name $pin]] \
      [string map {\\ ""} [get_full_name $start]] [format %.2f [sta::time_sta_ui [$end slack]]] $chain] \t]
  }
}
close $file
puts "clock arrivals: $build_dir/$stage.arrivals.tsv and $build_dir/$stage.paths.tsv"
