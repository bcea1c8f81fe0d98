source [file dirname [info script]]/settings.tcl

# The global placement gets its spares as in the place stage, and one spare flop is renamed out of the
# spare pattern. Its clock is tied, so stitching must stop on it.
read_design_db 3_place_global
source [file dirname [info script]]/spares.tcl

set victim NULL
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [inst_name $inst]] && [$inst findITerm SI] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "scan stitch selftest: no spare flop"
}
set name unchained_flop
$victim rename $name
if {[string match $spare_pattern $name]} {
  error "scan stitch selftest: $name matches $spare_pattern"
}

if {![catch {source [file dirname [info script]]/scan_stitch.tcl} message]} {
  error "scan stitch selftest: stitching passed a flop with a tied clock outside $spare_pattern"
}
if {![string match "*no clock port found for $name" $message]} {
  error "scan stitch selftest: stitching stopped for another reason: $message"
}
puts "scan stitch selftest: stitching stopped on the renamed flop ($message)"
