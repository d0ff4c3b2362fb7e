name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.19999e+06
odusar,core_area_um2,5.08665e+06
odusar,die_area_um2,5.18278e+06
odusar,excepted_endpoints,37806
odusar,exceptions,34
odusar,hold_slack_ns,0.011173
odusar,max_delays_ns,10
odusar,period_ns,10
odusar,power_mw,341.532
odusar,setup_slack_ns,0.10802
odusar,synth_cells,67820
odusar,timed_endpoints,127606
odusar,wire_length_um,6.49447e+06
