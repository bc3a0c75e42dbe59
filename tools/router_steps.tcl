# Router steps that OpenROAD lacks

# Estimate wires from the extraction rules, so that repair on global routes foretells extraction.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair setup, hold and limits on extracted wires, then route and extract again.
proc repair_extracted {hold_margin rules {setup_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_missed_only]
}

# Repair hold to the margin and no further. By default the repair also pads ends that meet the margin
# narrowly, which added about 450 hold buffers to the slice's tree step.
proc repair_hold_to_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Drop the router's buffering against switching neighbours. No limit of the specification asks for it,
# and on the top it cost about 5,200 buffers on nets into and over the slices.
proc leave_crosstalk_uncured {} {
  set_signoff_parts -noise_cures 0
}
