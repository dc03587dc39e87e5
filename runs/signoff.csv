name,figure,value
huasco_sw,bench_first_beat_cycles,20
huasco_sw,bench_read_gbps,253.89
huasco_sw,bench_short_read_gbps,255.41
huasco_sw,bench_short_write_gbps,255.45
huasco_sw,bench_write_gbps,255.71
huasco_sw,cell_area_um2,16543.1
huasco_sw,core_area_um2,49191.8
huasco_sw,die_area_um2,51143.4
huasco_sw,excepted_endpoints,170
huasco_sw,exceptions,14
huasco_sw,hold_slack_ns,0.007094
huasco_sw,max_delays_ns,1
huasco_sw,period_ns,1
huasco_sw,power_mw,99.1589
huasco_sw,setup_slack_ns,0.032352
huasco_sw,synth_cells,95005
huasco_sw,timed_endpoints,93861
huasco_sw,wire_length_um,844830
