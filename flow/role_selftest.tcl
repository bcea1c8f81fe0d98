source [file dirname [info script]]/settings.tcl

# A floorplan with every south-edge macro lifted 10 um must leave the bank row unfound: no south-edge
# macro, and the released band top refused. The lifted floorplan is written for the power grid's test.
read_db $::env(SELFTEST_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lifted [south_macros]
if {[llength $lifted] == 0} {
  error "role selftest: the intact floorplan has no south-edge macro"
}
foreach inst $lifted {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 10 * $dbu}]
  $inst setPlacementStatus FIRM
}
set found [llength [south_macros]]
if {$found != 0} {
  error "role selftest: $found south-edge macros found after lifting [llength $lifted]"
}
if {$floorplan_plan ne "wide"} {
  if {![catch {m6_band_top} message]} {
    error "role selftest: the band top was found without a bank row"
  }
  puts "role selftest: band top refused: $message"
}
write_db $build_dir/1_floorplan.odb
puts "role selftest: [llength $lifted] south-edge macros lifted, none found after"
