set_thread_count 4

set design gmm_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

set netlist build/synth/gmm_slice.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_func constraints/gmm_slice.func.sdc
if {[info exists ::env(SDC_FUNC)]} {
  set sdc_func $::env(SDC_FUNC)
}

# kit
# A layout built on the updated kit bars its withdrawn cells and takes its layer RC and extraction rules.
set layer_rc $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
set withdrawn_cells {}
if {[info exists ::env(FLOW_KIT_DIR)]} {
  set layer_rc $::env(FLOW_KIT_DIR)/setRC.tcl
  set rc_rules $::env(FLOW_KIT_DIR)/rcx_patterns.rules
  set file [open $::env(FLOW_KIT_DIR)/withdrawn.txt]
  set withdrawn_cells [split [string trim [read $file]]]
  close $file
}

# clock tree plan
# The grade builds its core tree for the pipeline (FLOW_CLOCK_PLAN=pipeline) and the released levels as before.
set clock_plan released
if {[info exists ::env(FLOW_CLOCK_PLAN)]} {
  set clock_plan $::env(FLOW_CLOCK_PLAN)
}

# power plan
# The base recovers power (FLOW_POWER_PLAN=recovery): flops to RVT by slack at placement, the tree planned for
# the pipeline, and margins kept under the updated kit's wires. Without the setting the flow is release 1.2's.
set power_plan released
if {[info exists ::env(FLOW_POWER_PLAN)]} {
  set power_plan $::env(FLOW_POWER_PLAN)
}
if {$power_plan eq "recovery"} {
  if {![info exists ::env(FLOW_CLOCK_PLAN)]} {
    set clock_plan pipeline
  }
  set flavour_layer_rc $::env(FLOW_MARGIN_KIT_DIR)/setRC.tcl
}

# floorplan plan
# The derivative (FLOW_FLOORPLAN=wide) has one 256x128 macro per bank pair, two bank units on the south
# edge and the pass-through band kept apart from the macros' height. The compact derivative
# (FLOW_FLOORPLAN=compact) takes the released arrangement into a smaller outline. Without the setting the
# released floorplan stands.
set floorplan_plan released
if {[info exists ::env(FLOW_FLOORPLAN)] && $::env(FLOW_FLOORPLAN) ne ""} {
  set floorplan_plan $::env(FLOW_FLOORPLAN)
}
if {[lsearch -exact {released wide compact} $floorplan_plan] < 0} {
  error "settings: unknown floorplan plan $floorplan_plan"
}

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x256}
if {$floorplan_plan eq "wide"} {
  set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# slow corner only: placement is judged at SS
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend libs {*}$macro_libs

proc read_views {} {
  foreach lib $::libs {
    read_liberty $lib
  }
}

# constraint warnings are kept, so that the placed design's checks can fail on them
proc read_design_db {name} {
  read_views
  read_db $::build_dir/$name.odb
  with_output_to_variable ::sdc_log {
    read_sdc $::sdc_func
  }
  puts -nonewline $::sdc_log
  source $::layer_rc
}

# names as written in the netlist, without the escapes of bus brackets
proc inst_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# flops stay scan flops of the LVT flavour through every repair
set dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_R SDFH*_SL DHL* DLL* ICG*} $withdrawn_cells]

# the kit's slew limits stand, and the scan enable's tree goes unrepaired, unless a plan sets a limit of its
# own for the repair on extracted wires
set routed_max_transition {}

# floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
set macro_halo 2.0
set pair_channel 11.0
set strip_height 12.0
set strip_density 30
set loader_density 0.65
set frame_channel 15.0
set fence_density 0.5
set fence_min_width 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# macro roles
# Bank units are listed west to east, and the first bank of a unit by name is mirrored.
set bank_units {
  g_set?0?.u_west.*
  g_set?1?.u_west.*
  g_set?0?.u_east.*
  g_set?1?.u_east.*
}
set score_pattern u_score_buffer.*
set loader_pattern u_loader.*
set passthrough_pattern u_passthrough.*
set bank_count 8

# The derivative's units hold the set-0 and set-1 macros of one pair, pair 0 at the core's west end and
# pair 1 at its east end (arrangement ends), or flush with the loader gap (arrangement centre, the
# plan's first, kept for the comparison with FLOW_WIDE_ARRANGEMENT=centre). The pass-through band keeps
# the released pins' height, which is the 256x64's, and the loader gap is at least the prm_* pin row with
# its halos.
if {$floorplan_plan eq "wide"} {
  set bank_units {
    g_set?*?.u_west.*
    g_set?*?.u_east.*
  }
  set bank_count 4
  # cells kept in each unit's channel beside their macro pins, west unit first
  set channel_cells {
    {u_operand_select.west_capture* u_operand_select.u_west_gate.* g_set?*?.u_west.*}
    {u_operand_select.east_capture* u_operand_select.u_east_gate.* g_set?*?.u_east.*}
  }
  set band_height 42.0
  # M6 capacity in the band is cut at placement as at routing, so that the channels' words and the
  # loader's nets leave the band's M6 to the pass-through bus
  set band_m6_adjustment 0.35
  set wide_arrangement ends
  if {[info exists ::env(FLOW_WIDE_ARRANGEMENT)] && $::env(FLOW_WIDE_ARRANGEMENT) ne ""} {
    set wide_arrangement $::env(FLOW_WIDE_ARRANGEMENT)
  }
  if {[lsearch -exact {centre ends} $wide_arrangement] < 0} {
    error "settings: unknown arrangement $wide_arrangement"
  }
}

# The compact derivative fills 65% of its core at the start. Pair channels of 7 um leave the loader a gap
# of about 51 um, and the loader's region is that gap with the strip above it. The placer's target and the
# density budget by region are derived in the floorplan document. The first arrangement is the plan's;
# FLOW_COMPACT_ARRANGEMENT=thin halves the strip beside the loader's region, which gives the upper region
# more rows, and north puts the frame macro flush with the north edge.
if {$floorplan_plan eq "compact"} {
  set utilization 0.65
  set pair_channel 7.0
  set compact_arrangement first
  if {[info exists ::env(FLOW_COMPACT_ARRANGEMENT)] && $::env(FLOW_COMPACT_ARRANGEMENT) ne ""} {
    set compact_arrangement $::env(FLOW_COMPACT_ARRANGEMENT)
  }
  if {[lsearch -exact {first thin north} $compact_arrangement] < 0} {
    error "settings: unknown arrangement $compact_arrangement"
  }
  # The loader's region reaches 4 um above the strip, up to the frame macro's halo: over the strip alone
  # the loader filled 65.6% of its free rows at placement.
  set loader_strip_height 16.0
  # held under its limit at global placement, so that the tree and repair keep it there
  set loader_region_density 80
  if {$compact_arrangement eq "thin"} {
    set strip_height 6.0
  }
  # The scan enable's tree is repaired on extracted wires as well, under 300 ps at SS: on the first
  # layout sign-off read 334 ps at the loads of one rebuffered scan-enable net, which the flow never timed.
  set routed_max_transition 300
  # most placed density of each region, cells over free rows
  set density_budget {
    bank_row 0.60
    loader_region 0.65
    strip 0.30
    upper_west 0.75
    upper_east 0.75
  }
}

# macros whose lower edge lies on the core's south edge: the bank row, found by placement
proc south_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getBBox] yMin] < [$core yMin] + [$block getDbUnitsPerMicron]} {
      lappend found $inst
    }
  }
  return $found
}

# top of the band whose M6 is the pass-through bus's, in database units: the top of the bank row in the
# released floorplan, the pass-through pins' band in the derivative's
proc m6_band_top {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$::floorplan_plan eq "wide"} {
    return [expr {[$core yMin] + round($::band_height * $dbu)}]
  }
  set top 0
  foreach inst [south_macros] {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  if {$top == 0} {
    error "no macro on the core's south edge"
  }
  return $top
}

# pins, as shares of the core width on the north and south edges
set pin_layer_vertical M5
set pin_layer_horizontal M6
set north_pins {
  {frm_*  0.22 0.40}
  {core_clk core_rst_n 0.41 0.43}
  {req_*  0.44 0.62}
  {scan_* 0.64 0.72}
  {scr_*  0.80 0.96}
}
set south_pin_pitch 0.144

# power grid
set rail_width 0.018
set m5_width 0.12
# the m5 pitch stays under the 4.5 um of rows between a pass-through fence's macros: at 5.4 um one
# fence got no strap and its rails dropped 15%
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6

# placement
set place_density 0.60
if {$floorplan_plan eq "compact"} {
  set place_density 0.72
}
# RVT flops keep this setup slack on the placement under the updated kit's layer RC, which read 15 ps better
# than the routed layout in release 1.1, and none is tried whose slack lies under the margin and the cost
set flavour_margin 45
set flavour_cost 10
set signal_layers M2-M7
set clock_layers M4-M7

# spare cells
# Every spare cell and net is named by this pattern, which scan stitching, the scan checks and the cell
# counts leave out.
set spare_pattern spare_*
set spare_pitch 20.0
set spare_suffix _ASAP7_75t_L
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2}
set spare_flop SDFHx1
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
# Inputs rest at their non-controlling value, high into an AND and low into an OR, so that an ECO can use
# a spare with fewer inputs than it has. The pins listed are tied high, all others low.
set spare_high_pins {NAND2x1 {A B} AND2x2 {A B} AOI21x1 {A1 A2} AOI22x1 {A1 A2 B1 B2} OAI21x1 {B}}
set spare_island_width 2.2

# scan
set scan_chains 8
set scan_balance 0.10
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_suffix _ASAP7_75t_L
set sync_first_pattern *.first_stage*
set lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24
