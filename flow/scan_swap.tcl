set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_master NULL
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $master_name]} {
      set scan_master [$db findMaster $scan$scan_flop_suffix]
    }
  }
  if {$scan_master eq "NULL"} {
    continue
  }

  # the scan twin has extra pins, so the instance is made again under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# only the reset synchronizers keep flops without a scan input
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kept [expr {[string match ICG* [$master getName]] || [string match DFFASRHQN* [$master getName]]}]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SE] eq "NULL" && !$kept} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
