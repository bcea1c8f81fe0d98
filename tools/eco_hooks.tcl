# laypnr's own commands for the functional ECO's stage, apart from tools/layout_hooks.tcl so that the
# released stages keep their inputs

# Setup and hold repaired on extracted wires with a setup margin, for an ECO whose changed paths must keep
# the sign-off floor in hand, with the changed nets routed again.
proc repair_on_extracted_wires_with_margin {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules]
}
