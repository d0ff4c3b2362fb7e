name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.2222e+06
odusar,core_area_um2,5.09129e+06
odusar,die_area_um2,5.18748e+06
odusar,excepted_endpoints,37736
odusar,exceptions,42
odusar,hold_slack_ns,0.015401
odusar,max_delays_ns,21.5
odusar,period_ns,10
odusar,power_mw,349.31
odusar,setup_slack_ns,0.118351
odusar,synth_cells,68991
odusar,timed_endpoints,127742
odusar,wire_length_um,6.63316e+06
