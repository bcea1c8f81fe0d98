# flops to RVT where their paths keep the margin
# An RVT scan flop shares the LVT one's footprint and takes less clock energy and a seventh of the leakage,
# but launches about 23 ps later and needs about 11 ps more setup at SS. Each flop is swapped and timed again
# on the placement with the updated kit's layer RC, and goes back to LVT where a path through it falls under
# the margin. Fabric flops go first, then the loader's, then the core's by their slack.
set block [ord::get_db_block]
source $flavour_layer_rc
estimate_parasitics -placement

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc flop_slack {name} {
  set worst 1e9
  foreach pin {D QN} {
    set slack [get_property [get_pins $name/$pin] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set fabric {}
set loader {}
set core {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH*_L $master] || [string match $spare_pattern [inst_name $inst]]} {
    continue
  }
  set name [inst_name $inst]
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "fab_clk"} {
    lappend fabric $name
  } elseif {[string match $loader_pattern $name]} {
    lappend loader $name
  } else {
    lappend core [list $name [flop_slack $name]]
  }
}
set core [lmap entry [lsort -real -decreasing -index 1 $core] {lindex $entry 0}]
puts "flop flavour: [llength $fabric] fabric, [llength $loader] loader and [llength $core] core flops"

set swapped [dict create fabric 0 loader 0 core 0]
set kept [dict create fabric 0 loader 0 core 0]
foreach group {fabric loader core} {
  foreach name [set $group] {
    set cell [get_cells $name]
    set lvt [get_property $cell ref_name]
    set rvt [string range $lvt 0 end-1]R
    if {[flop_slack $name] < $flavour_margin + $flavour_cost} {
      dict incr kept $group
      continue
    }
    replace_cell $cell $rvt
    if {[flop_slack $name] < $flavour_margin} {
      replace_cell $cell $lvt
      dict incr kept $group
    } else {
      dict incr swapped $group
    }
  }
}
dict for {group count} $swapped {
  puts "flop flavour: $group, $count to RVT, [dict get $kept $group] stay LVT"
}

source $layer_rc
estimate_parasitics -placement
