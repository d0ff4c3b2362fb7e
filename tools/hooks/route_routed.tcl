# laypnr, after detailed routing: even out the clock trees on the routed
# wires, then repair setup, hold, slew and capacitance on extracted
# parasitics, routing each round again
# Extraction by the kit's slow-corner rules, which read setup 0.24 ns worse
# and slew 30% higher than the platform's own rules on route-04
set extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
# 0.17 ns of slew at ss keeps the clock pins under sign-off's 0.15 ns at typical, with margin
repair_clock_tree -max_skew 0.3 -max_slew 0.17 -extract_args $extract_args
# The margins cover sign-off's own extraction, which read hold 0.06 ns worse at
# ff and capacitance up to 7% higher than the router's on route-03
repair_routed_timing -setup_margin 0.03 -hold_margin 0.07 -design_args {-cap_margin 10} -extract_args $extract_args
