name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.19649e+06
odusar,core_area_um2,5.08665e+06
odusar,die_area_um2,5.18278e+06
odusar,excepted_endpoints,37738
odusar,exceptions,42
odusar,hold_slack_ns,0.017046
odusar,max_delays_ns,21.5
odusar,period_ns,10
odusar,power_mw,341.083
odusar,setup_slack_ns,0.438288
odusar,synth_cells,68991
odusar,timed_endpoints,127743
odusar,wire_length_um,6.48741e+06
