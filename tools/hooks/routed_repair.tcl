# timing and limit repair on the routed top, rounds routed and extracted again
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 8
