# laypnr, after detailed routing: even out the clock trees on the routed
# wires, then repair setup, hold, slew and capacitance on extracted
# parasitics, routing each round again
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_clock_tree -max_skew 0.3 -extract_args $extract_args
repair_routed_timing -hold_margin 0.03 -extract_args $extract_args
