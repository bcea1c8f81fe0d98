source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

# the dry run shares the machine with sign-off runs, so it keeps to four threads
set_thread_count 4

read_stage_db 7_final
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([bank_row_top]) / $dbu}]] -layer M6 -adjustment $m6_row_adjustment

# updated kit
set kit_dir $build_dir/kit
set kit_rules $kit_dir/rcx_patterns.rules
set file [open $kit_dir/withdrawn.txt]
set withdrawn [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set withdrawn $name 1
}
close $file
set replacements [dict create]
source $kit_dir/replacements.tcl
set_dont_use [concat $dont_use [dict keys $withdrawn]]

# arithmetic stages by the registers that end them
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
  "log-add difference"      {^g_merger\[\d+\]\.u_logadd\.(difference|maximum_1)\[}
  "log-add magnitude"       {^g_merger\[\d+\]\.u_logadd\.(index|fraction_2|far|maximum_2)}
  "log-add table read"      {^g_merger\[\d+\]\.u_logadd\.(table_low|table_high|fraction_3|maximum_3)}
  "log-add interpolation"   {^g_merger\[\d+\]\.u_logadd\.(interpolation_sum|interpolation_carry|maximum_4)\[}
  "log-add final add"       {^g_merger\[\d+\]\.u_logadd\.running\[}
  "log-add control"         {^g_merger\[\d+\]\.u_logadd\.}
}

proc stage_of {name} {
  foreach {stage pattern} $::stages {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  return ""
}

# setup at SS for every endpoint, by stage and by path group; hold at FF by path group
# Each figure is {worst total-negative endpoints}.
proc add_slack {figures key slack} {
  if {![dict exists $figures $key]} {
    dict set figures $key [list $slack 0.0 0]
  }
  lassign [dict get $figures $key] worst total count
  dict set figures $key [list [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}] [incr count]]
  return $figures
}

proc timing_figures {} {
  set figures [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    set figures [add_slack $figures "setup [$end path_group_name]" $slack]
    set stage [stage_of [string map {\\ ""} [get_full_name [[get_property $end endpoint] instance]]]]
    if {$stage ne ""} {
      set figures [add_slack $figures $stage $slack]
    }
  }
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 100] {
    set figures [add_slack $figures "hold [$end path_group_name]" [sta::time_sta_ui [$end slack]]]
  }
  return $figures
}

proc withdrawn_count {} {
  set count [dict create]
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::withdrawn $name]} {
      dict incr count $name
    }
  }
  return $count
}

set phases {}
proc record_phase {name} {
  lassign [cell_counts] cells area slvt
  dict set ::phases $name [list [timing_figures] $cells $area $slvt]
  puts [format "%s: %d cells, %.1f um2, SLVT %.2f%%" $name $cells $area $slvt]
}

# routed database on both extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
record_phase "routed"
extract_parasitics -ext_model_file $kit_rules -for_timing
record_phase "routed, C +10%"

# global route estimate on the raised layer RC, as the reference of the estimate after the edits
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
global_route -congestion_report_file $build_dir/eco_dry_run.congestion.rpt
estimate_parasitics -global_routing
record_phase "global route, C +10%"

# replacement of the withdrawn cells
# A cell takes the network that keeps its input of worst slack on the last cell, so the late input
# passes one stage. Masters follow the flow's own dont_use list.
proc usable {name} {
  if {[dict exists $::withdrawn $name]} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc worst_input {inst} {
  set worst ""
  set worst_slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst_slack} {
      set worst_slack $slack
      set worst [[$iterm getMTerm] getName]
    }
  }
  return $worst
}

proc choose_network {inst} {
  set late [worst_input $inst]
  set best ""
  set best_cost ""
  foreach option [dict get $::replacements [[$inst getMaster] getName]] {
    set cells {}
    set width 0
    foreach cell [dict get $option cells] {
      set chosen ""
      foreach name [dict get $cell masters] {
        if {[usable $name]} {
          set chosen [[ord::get_db] findMaster $name]
          break
        }
      }
      if {$chosen eq ""} {
        set cells {}
        break
      }
      lappend cells [list $chosen [dict get $cell pins]]
      incr width [$chosen getWidth]
    }
    if {$cells eq {}} {
      continue
    }
    set cost [list [expr {$late in [dict get $option direct] ? 0 : 1}] $width]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $cells
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no usable replacement for [inst_name $inst] ([[$inst getMaster] getName])"
  }
  return $best
}

# the edited cells, each with its location before legalisation
set edited [dict create]
set replaced_by [dict create]

proc replace_inst {inst} {
  set cells [choose_network $inst]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {[llength $cells] == 1} {
    lassign [lindex $cells 0] master pins
    $inst swapMaster $master
    dict set ::edited $name [list $x $y]
    dict lappend ::replaced_by $old_master [$master getName]
    return
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  dict set nets inner [odb::dbNet_create $::block ${name}_eco_inner]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set index 0
  set masters {}
  foreach cell $cells {
    lassign $cell master pins
    set new [odb::dbInst_create $::block $master ${name}_eco_[incr index]]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net} $pins {
      [$new findITerm $pin] connect [dict get $nets $net]
    }
    dict set ::edited [$new getName] [list $x $y]
    lappend masters [$master getName]
  }
  dict lappend ::replaced_by $old_master [join $masters " + "]
}

set found [withdrawn_count]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $withdrawn [[$inst getMaster] getName]]} {
    replace_inst $inst
  }
}
global_connect

# legalise with every other cell held in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $edited [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0.0
dict for {name location} $edited {
  lassign [[$block findInst $name] getLocation] x y
  set moved [expr {max($moved, (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu))}]
}

# the edited cells' nets lose their wires and are routed again
set touched [dict create]
dict for {name location} $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_dry_run.congestion.rpt
estimate_parasitics -global_routing
record_phase "ECO, global route, C +10%"

detailed_route -output_drc $build_dir/eco_dry_run.drc.rpt -verbose 0
filler_placement $fill_cells
global_connect
check_placement
set violations [count_router_violations $build_dir/eco_dry_run.drc.rpt]
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
write_db $build_dir/eco_dry_run.odb
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/eco_dry_run.v

extract_parasitics -ext_model_file $kit_rules -for_timing
record_phase "ECO, routed, C +10%"
set left [withdrawn_count]

# report
set report [open $build_dir/eco_dry_run.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}
set names [dict keys $phases]
out "Kit update dry run on [file normalize $build_dir/7_final.odb]"
out ""
out "Columns, in order:"
foreach name $names {
  out "  $name"
}
out ""
out "Worst setup slack at SS per stage, ps (endpoints), and the change from the first column to the last"
set first [lindex [dict get $phases [lindex $names 0]] 0]
set last [lindex [dict get $phases [lindex $names end]] 0]
foreach {stage pattern} $stages {
  if {![dict exists $first $stage]} {
    out [format "  %-24s no endpoints" $stage]
    continue
  }
  set line [format "  %-24s %6d" $stage [lindex [dict get $first $stage] 2]]
  foreach name $names {
    append line [format " %8.1f" [lindex [dict get [lindex [dict get $phases $name] 0] $stage] 0]]
  }
  append line [format "   %+7.1f" [expr {[lindex [dict get $last $stage] 0] - [lindex [dict get $first $stage] 0]}]]
  out $line
}
out ""
out "Worst slack and total negative slack per path group, ps"
foreach key [lsort [dict keys $first]] {
  if {![string match "setup *" $key] && ![string match "hold *" $key]} {
    continue
  }
  set line [format "  %-28s" $key]
  foreach name $names {
    set figures [dict get [lindex [dict get $phases $name] 0]]
    if {[dict exists $figures $key]} {
      lassign [dict get $figures $key] worst total
      append line [format " %8.1f/%-9.1f" $worst $total]
    } else {
      append line [format " %18s" -]
    }
  }
  out $line
}
out ""
foreach name $names {
  lassign [dict get $phases $name] figures cells area slvt
  out [format "  %-28s %d cells, %.1f um2, SLVT %.2f%%" $name $cells $area $slvt]
}
out ""
out "Withdrawn cells found: [tcl::mathop::+ 0 {*}[dict values $found]]"
dict for {master count} $found {
  set networks [lsort -unique [dict get $replaced_by $master]]
  out [format "  %-24s %5d -> %s" $master $count [join $networks ", "]]
}
out "Withdrawn cells left: [tcl::mathop::+ 0 {*}[dict values $left]]"
out [format "Edited cells: %d, largest move in legalisation %.2f um, nets rerouted: %d, left unrouted: %d, router violations: %d" \
  [dict size $edited] $moved [dict size $touched] $unrouted $violations]
close $report

if {[dict size $left] > 0 || $unrouted > 0} {
  error "eco: [dict size $left] withdrawn masters left, $unrouted nets unrouted"
}
