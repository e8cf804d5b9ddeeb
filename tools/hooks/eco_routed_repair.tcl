# the ECO's routed repair: setup by sizing and rebuilding the cells that are not held, hold without padding the loop
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -skip_design -hold_margin 8 \
  -repair_args {-skip_buffering -skip_gate_cloning} -rounds 2
