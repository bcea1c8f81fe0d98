source [file dirname [info script]]/views_settings.tcl

# every corner at once, as the reference register must serve them all
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $source_dir/$source_stage.odb
extract_to $build_dir/clocks.spef $view_corners
file delete $build_dir/clocks.spef

# the project's constraints of one mode, after the tree
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# per clock the register nearest the mean arrival, and that mean at each corner in ps
set file [open $build_dir/reference.$mode.tsv w]
puts $file [join [concat clock pin $view_corners] \t]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "views: $clock has no reference register"
  }
  set means [lmap corner $view_corners {format %.1f [mean_clock_arrival $clock $corner]}]
  puts $file [join [concat $clock [list [get_full_name [lindex $words $index+1]]] $means] \t]
}
close $file
