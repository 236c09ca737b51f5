# laypnr: repair on extracted wires, with routing and extraction again after each round
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_margin $hold_margin
