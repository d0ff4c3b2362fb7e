name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.2108e+06
odusar,core_area_um2,5.08665e+06
odusar,die_area_um2,5.18278e+06
odusar,excepted_endpoints,37810
odusar,exceptions,34
odusar,hold_slack_ns,0.014544
odusar,max_delays_ns,10
odusar,period_ns,10
odusar,power_mw,350.82
odusar,setup_slack_ns,0.316689
odusar,synth_cells,67820
odusar,timed_endpoints,127610
odusar,wire_length_um,6.49222e+06
