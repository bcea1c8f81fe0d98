# laypnr's own commands and options, which the layout stages reach through these procs
# Sourced by flow/route_settings.tcl.

# Clock trees with a slew aim and a skew limit. The pipeline plan builds them without regard to the data
# paths and then evens them out by skew alone.
proc build_clock_trees {buffers root_buffer max_slew max_skew plan {leaf_sinks {}}} {
  set options {}
  if {$plan eq "pipeline"} {
    lappend options -no_timing
  }
  if {$leaf_sinks ne ""} {
    lappend options -sink_clustering_size $leaf_sinks
  }
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_slew $max_slew -max_skew $max_skew -apply_ndr none {*}$options
  if {$plan eq "pipeline"} {
    repair_clock_tree -no_timing
  }
}

# Setup and hold repaired on extracted wires, hold only where it misses the margin, with the changed nets
# routed again.
proc repair_on_extracted_wires {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules]
}

# Slew and capacitance limits alone repaired on extracted wires, with the changed nets routed again.
proc repair_limits_on_extracted_wires {rules} {
  repair_routed_timing -skip_hold -extract_args [list -ext_model_file $rules]
}
