set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# clock domain: the clock port behind gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [single_input $inst]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flop that a synchronizer's first stage feeds
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[$load getMTerm] eq [[$other getMaster] findMTerm D] && [$other findITerm SI] ne "NULL"} {
        return $other
      }
      set output [$other getFirstOutput]
      if {[single_input $other] ne "NULL" && $output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan cells by domain; a synchronizer's two stages travel as one item, first stage first
# Spare flops have their clock and scan pins tied and join no chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [inst_name $inst]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}
set followers {}
set leaders {}
foreach inst $flops {
  if {![string match $sync_first_pattern [inst_name $inst]]} {
    continue
  }
  set second [next_stage $inst]
  if {$second eq "NULL"} {
    error "scan stitch: no second stage found for [inst_name $inst]"
  }
  dict set leaders $inst $second
  lappend followers $second
}
set items {}
foreach inst $flops {
  if {[lsearch -exact $followers $inst] >= 0} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan stitch: no clock port found for [inst_name $inst]"
  }
  set members [list $inst]
  if {[dict exists $leaders $inst]} {
    lappend members [dict get $leaders $inst]
    set other [clock_root [[[dict get $leaders $inst] findITerm CLK] getNet]]
    if {$other ne $domain} {
      error "scan stitch: synchronizer [inst_name $inst] spans $domain and $other"
    }
  }
  dict lappend items $domain [concat [centre $inst] [list $members [[[$inst findITerm CLK] getNet] getName]]]
}

# chains per domain: the split with the least spread of lengths
set domains [lsort [dict keys $items]]
set sizes {}
foreach domain $domains {
  set size 0
  foreach item [dict get $items $domain] {
    incr size [llength [lindex $item 2]]
  }
  lappend sizes $size
}

proc splits {domains chains} {
  if {$domains == 1} {
    return [list [list $chains]]
  }
  set result {}
  for {set k 1} {$k <= $chains - $domains + 1} {incr k} {
    foreach rest [splits [expr {$domains - 1}] [expr {$chains - $k}]] {
      lappend result [concat [list $k] $rest]
    }
  }
  return $result
}

set best {}
set best_spread 1e9
if {[llength $domains] <= $scan_chains} {
  foreach split [splits [llength $domains] $scan_chains] {
    set longest 0
    set shortest 1e9
    foreach size $sizes count $split {
      set longest [expr {max($longest, ceil(double($size) / $count))}]
      set shortest [expr {min($shortest, floor(double($size) / $count))}]
    }
    set spread [expr {$longest / $shortest - 1}]
    if {$spread < $best_spread} {
      set best $split
      set best_spread $spread
    }
  }
}

# cut items, sorted west to east within each domain, into slices of equal flop count
proc cut {entries count} {
  set total 0
  foreach entry $entries {
    incr total [llength [lindex $entry 1 2]]
  }
  set target [expr {double($total) / $count}]
  set slices {}
  set slice {}
  set filled 0
  foreach entry $entries {
    lappend slice $entry
    incr filled [llength [lindex $entry 1 2]]
    if {$filled >= ([llength $slices] + 1) * $target - 0.5 && [llength $slices] < $count - 1} {
      lappend slices $slice
      set slice {}
    }
  }
  lappend slices $slice
  return $slices
}

# order by place: each slice is walked north to south in rows that alternate direction
proc snake {items} {
  set rows {}
  set band [expr {round(5.0 * $::dbu)}]
  foreach item $items {
    dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
  }
  set order {}
  set forward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set line [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr {!$forward}]
  }
  return $order
}

# A domain is walked one clock-gate group at a time, groups from west to east by their centre and each
# group as a snake, so that a chain leaves a gate's subtree seldom and only through a lockup latch.
proc domain_entries {domain} {
  set groups {}
  foreach item [dict get $::items $domain] {
    dict lappend groups [lindex $item 3] $item
  }
  set keyed {}
  dict for {group members} $groups {
    set x 0.0
    foreach item $members {
      set x [expr {$x + [lindex $item 0]}]
    }
    lappend keyed [list [expr {$x / [llength $members]}] $group]
  }
  set entries {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach item [snake [dict get $groups [lindex $entry 1]]] {
      lappend entries [list $domain $item]
    }
  }
  return $entries
}

set slices {}
if {$best_spread <= $scan_balance} {
  foreach domain $domains count $best {
    lappend slices {*}[cut [domain_entries $domain] $count]
  }
} else {
  puts [format "scan stitch: chains of one domain each would differ by %.1f%%, so one chain changes domain" \
    [expr {100 * $best_spread}]]
  set entries {}
  foreach domain $domains {
    lappend entries {*}[domain_entries $domain]
  }
  set slices [cut $entries $scan_chains]
}

# a chain is a list of segments, one for each clock domain that it passes
set chains {}
foreach slice $slices {
  set segments {}
  foreach domain $domains {
    set part [lmap entry $slice {expr {[lindex $entry 0] eq $domain ? [lindex $entry 1] : [continue]}}]
    if {[llength $part] > 0} {
      lappend segments [list $domain $part]
    }
  }
  lappend chains $segments
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [inst_name $inst]_scan]
    $pin connect $net
  }
  return $net
}

# stitch
# Where the clock net changes along a chain (another gate's subtree or another domain), a lockup latch on
# the launching flop's clock holds the shifted bit through that clock's high phase, so the link's hold
# does not rest on the skew between the two subtrees.
set lockup_master [$db findMaster $lockup_cell]
set index 0
set lockups 0
foreach segments $chains {
  set net [port_net "scan_in\[$index\]"]
  set length 0
  set latches 0
  set last {}
  set names {}
  foreach segment $segments {
    lassign $segment domain order
    foreach item $order {
      foreach inst [lindex $item 2] {
        set clock [[$inst findITerm CLK] getNet]
        if {$last ne "" && $clock ne [[$last findITerm CLK] getNet]} {
          set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
          set net [odb::dbNet_create $block scan_lockup_net_$lockups]
          [$latch findITerm Q] connect $net
          lassign [centre $last] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          incr lockups
          incr latches
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
        set last $inst
        incr length
      }
    }
    lappend names $domain
  }

  # the scan output was tied low in the netlist
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && [llength [[$pin getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out connect $net
  puts "scan stitch: chain $index, [join $names { then }], $length flops, $latches lockup latches"
  incr index
}

# cut pins into groups by place: the longer side is cut so that each part holds its share of groups
proc split_by_place {pins groups} {
  if {$groups <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $pins {list [lindex [centre [$pin getInst]] $axis] $pin}]]
  set low_groups [expr {$groups / 2}]
  set cut [expr {[llength $keyed] * $low_groups / $groups}]
  set low [lmap entry [lrange $keyed 0 $cut-1] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]
  return [concat [split_by_place $low $low_groups] [split_by_place $high [expr {$groups - $low_groups}]]]
}

# the placer's buffers and inverter pairs on scan_en are taken out and the tree is built again
# by place, from leaves of at most scan_fanout pins up to a root that the port drives
set scan_enable [[$block findBTerm scan_en] getNet]
set pending [list $scan_enable 0]
set sinks {}
set old_buffers {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    # timing-driven placement may also put a clock inverter on the net
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst getFirstOutput] getNet] \
        [expr {$inverted ^ ([string match INV* $master] || [string match CKINV* $master])}]
    } elseif {$inverted} {
      error "scan stitch: [inst_name $inst] takes scan_en inverted"
    } else {
      lappend sinks $pin
    }
  }
}
foreach pin $sinks {
  $pin disconnect
  $pin connect $scan_enable
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set buffer_master [$db findMaster $scan_buffer]
set loads $sinks
set buffers 0
while {[llength $loads] > $scan_fanout} {
  set level {}
  foreach group [split_by_place $loads [expr {([llength $loads] + $scan_fanout - 1) / $scan_fanout}]] {
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$buffers]
    set leaf [odb::dbNet_create $block scan_en_net_$buffers]
    set x 0
    set y 0
    foreach pin $group {
      lassign [centre [$pin getInst]] px py
      incr x $px
      incr y $py
      $pin disconnect
      $pin connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $leaf
    lappend level [$buffer findITerm A]
    incr buffers
  }
  set loads $level
}
puts "scan stitch: scan_en tree of $buffers buffers in place of [llength $old_buffers], for [llength $sinks] pins"

write_stage 3_scan
