# laypnr, in the ECO step, once the detoured planned clock nets have lost their
# wires: their global routes are made as if no gcell were full (-infinite_cap),
# so that detailed routing starts them on the direct way and finds room round it
global_route -end_incremental -allow_congestion -infinite_cap
