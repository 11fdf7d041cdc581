name,figure,value
magway_ilf,bench_latency_cycles,8
magway_ilf,bench_throughput_gsps,3.163
magway_ilf,cell_area_um2,20692.4
magway_ilf,core_area_um2,65350.1
magway_ilf,die_area_um2,67621.3
magway_ilf,excepted_endpoints,1382
magway_ilf,exceptions,16
magway_ilf,hold_slack_ns,0.007238
magway_ilf,max_delays_ns,10.868
magway_ilf,period_ns,0.943
magway_ilf,power_mw,82.3791
magway_ilf,setup_slack_ns,0.001563
magway_ilf,synth_cells,124020
magway_ilf,timed_endpoints,109309
magway_ilf,wire_length_um,1.23481e+06
