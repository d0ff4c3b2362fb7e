name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.18056e+06
odusar,core_area_um2,5.08665e+06
odusar,die_area_um2,5.18278e+06
odusar,excepted_endpoints,37807
odusar,exceptions,34
odusar,hold_slack_ns,0.011023
odusar,max_delays_ns,10
odusar,period_ns,10
odusar,power_mw,337.514
odusar,setup_slack_ns,0.131847
odusar,synth_cells,67820
odusar,timed_endpoints,127095
odusar,wire_length_um,6.35666e+06
