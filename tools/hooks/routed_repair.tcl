# Repair on extracted wires

# Repair setup and hold, routing each round again
# Setup keeps 0.25 ns in hand for sign-off's 12% more wire capacitance at the slow corner and for the
# hold recovery, which took 0.2 ns from the worst paths of the first layouts.
repair_routed_timing -setup_margin 0.25 -hold_margin 0.04 -design_args {-slew_margin 20 -cap_margin 25} \
  -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules]
