name,figure,value
huasco_sw,bench_first_beat_cycles,20
huasco_sw,bench_mixed_read_gbps,250.26
huasco_sw,bench_mixed_write_gbps,256
huasco_sw,bench_read_gbps,252.95
huasco_sw,bench_short_read_gbps,255.21
huasco_sw,bench_short_write_gbps,256
huasco_sw,bench_write_gbps,256
huasco_sw,cell_area_um2,16561.3
huasco_sw,core_area_um2,49191.8
huasco_sw,die_area_um2,51143.4
huasco_sw,excepted_endpoints,170
huasco_sw,exceptions,14
huasco_sw,hold_slack_ns,0.010075
huasco_sw,max_delays_ns,1
huasco_sw,period_ns,1
huasco_sw,power_mw,99.2988
huasco_sw,setup_slack_ns,0.043171
huasco_sw,synth_cells,94349
huasco_sw,timed_endpoints,94681
huasco_sw,wire_length_um,856987
huasco_sw_1g1,bench_first_beat_cycles,20
huasco_sw_1g1,bench_mixed_read_gbps,250.27
huasco_sw_1g1,bench_mixed_write_gbps,256
huasco_sw_1g1,bench_read_gbps,253.96
huasco_sw_1g1,bench_short_read_gbps,255.66
huasco_sw_1g1,bench_short_write_gbps,256
huasco_sw_1g1,bench_write_gbps,256
huasco_sw_1g1,cell_area_um2,16542.6
huasco_sw_1g1,core_area_um2,49191.8
huasco_sw_1g1,die_area_um2,51143.4
huasco_sw_1g1,excepted_endpoints,170
huasco_sw_1g1,exceptions,14
huasco_sw_1g1,hold_slack_ns,0.010561
huasco_sw_1g1,max_delays_ns,0.909
huasco_sw_1g1,period_ns,0.909
huasco_sw_1g1,power_mw,108.978
huasco_sw_1g1,setup_slack_ns,0.062521
huasco_sw_1g1,synth_cells,94998
huasco_sw_1g1,timed_endpoints,94681
huasco_sw_1g1,wire_length_um,857699
huasco_sw_eco,bench_first_beat_cycles,20
huasco_sw_eco,bench_read_gbps,252.95
huasco_sw_eco,bench_short_read_gbps,255.12
huasco_sw_eco,bench_short_write_gbps,256
huasco_sw_eco,bench_write_gbps,256
huasco_sw_eco,cell_area_um2,16521.4
huasco_sw_eco,core_area_um2,49191.8
huasco_sw_eco,die_area_um2,51143.4
huasco_sw_eco,excepted_endpoints,170
huasco_sw_eco,exceptions,14
huasco_sw_eco,hold_slack_ns,0.009784
huasco_sw_eco,max_delays_ns,1
huasco_sw_eco,period_ns,1
huasco_sw_eco,power_mw,99.0832
huasco_sw_eco,setup_slack_ns,0.032109
huasco_sw_eco,synth_cells,95616
huasco_sw_eco,timed_endpoints,94417
huasco_sw_eco,wire_length_um,863758
huasco_sw_lp,bench_first_beat_cycles,20
huasco_sw_lp,bench_mixed_read_gbps,250.26
huasco_sw_lp,bench_mixed_write_gbps,256
huasco_sw_lp,bench_read_gbps,252.95
huasco_sw_lp,bench_short_read_gbps,255.21
huasco_sw_lp,bench_short_write_gbps,256
huasco_sw_lp,bench_write_gbps,256
huasco_sw_lp,cell_area_um2,16612.3
huasco_sw_lp,core_area_um2,49191.8
huasco_sw_lp,die_area_um2,51143.4
huasco_sw_lp,excepted_endpoints,170
huasco_sw_lp,exceptions,14
huasco_sw_lp,hold_slack_ns,0.008497
huasco_sw_lp,max_delays_ns,1
huasco_sw_lp,period_ns,1
huasco_sw_lp,power_mw,72.1811
huasco_sw_lp,setup_slack_ns,0
huasco_sw_lp,synth_cells,94589
huasco_sw_lp,timed_endpoints,94712
huasco_sw_lp,wire_length_um,854832
