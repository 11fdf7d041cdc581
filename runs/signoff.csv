name,figure,value
magway_ilf,bench_latency_cycles,8
magway_ilf,bench_throughput_gsps,3.163
magway_ilf,cell_area_um2,20627.9
magway_ilf,core_area_um2,65621.7
magway_ilf,die_area_um2,67898.5
magway_ilf,excepted_endpoints,64431
magway_ilf,exceptions,17
magway_ilf,hold_slack_ns,0.004209
magway_ilf,max_delays_ns,10.868
magway_ilf,period_ns,0.943
magway_ilf,power_mw,80.9947
magway_ilf,setup_slack_ns,0.006201
magway_ilf,synth_cells,125464
magway_ilf,timed_endpoints,109379
magway_ilf,wire_length_um,1.22513e+06
