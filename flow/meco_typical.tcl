source [file dirname [info script]]/settings.tcl

# The other stages load the slow and fast corners together, and a corner can't be added to a session
# once libraries are read, so the typical corner is timed in a session of its own.
set_thread_count 4
define_corners typical
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                 OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend typical_libs {*}$macro_libs
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
read_db $build_dir/9_meco.odb

# both modes
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_typical -mode shift -liberty $typical_libs
read_sdc -mode shift constraints/gmm_slice.shift.sdc
set_propagated_clock [all_clocks]
set_mode func

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing

set report [open $build_dir/9_meco.typical.rpt w]
set failing 0
foreach {mode scene} {func typical shift shift_typical} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "meco typical: no $side paths in $mode"
    }
    set path [lindex $paths 0]
    set line [format "TT %-5s %-5s %8.1f ps  %s" $mode $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
    if {[sta::time_sta_ui [$path slack]] < 0} {
      incr failing
    }
  }
}
close $report
if {$failing > 0} {
  error "meco typical: $failing checks with negative slack"
}
