# Repair on extracted wires

# Repair setup and hold, routing each round again
repair_routed_timing -setup_margin 0.05 -hold_margin 0.04 -design_args {-slew_margin 20 -cap_margin 25} \
  -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules]
