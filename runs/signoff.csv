name,figure,value
odusar,bench_cycles,50317
odusar,bench_throughput_mbps,9955
odusar,cell_area_um2,1.17051e+06
odusar,core_area_um2,5.34401e+06
odusar,die_area_um2,5.44226e+06
odusar,excepted_endpoints,37812
odusar,exceptions,34
odusar,hold_slack_ns,0.055421
odusar,max_delays_ns,10
odusar,period_ns,10
odusar,power_mw,301.657
odusar,setup_slack_ns,0.031223
odusar,synth_cells,67820
odusar,timed_endpoints,127097
odusar,wire_length_um,6.35502e+06
