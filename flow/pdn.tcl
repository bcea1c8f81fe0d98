source [file dirname [info script]]/settings.tcl

read_design_db 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps start above the bank data strip, so the pass-through bus has M6 over the bank row; in the
# derivative they start above the pass-through band, whose M6 is the bus's over and between the units
set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
if {$floorplan_plan eq "wide"} {
  set m6_offset [expr {$band_height + $macro_halo}]
} else {
  set bank_top 0
  foreach inst [south_macros] {
    set top [[$inst getBBox] yMax]
    if {$bank_top == 0 || $top < $bank_top} {
      set bank_top $top
    }
  }
  if {$bank_top == 0} {
    error "pdn: no macro on the core's south edge"
  }
  set m6_offset [expr {double($bank_top) / $dbu + $macro_halo + $strip_height - $core_ly}]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# m7 straps take the m6 to m8 stack: a direct m6-m8 via array broke the cut spacing and metal width rules.
# They sit midway between m5 straps, because an m7 strap over an m5 strap blocks that strap's stack to m8,
# which left the rows of a pass-through fence with no way up.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $mesh_pitch -offset 1.38
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's deck wants wider cut spacing on V6 and between M8 and M9 than the default via arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps across their M4 rails
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_pdn
