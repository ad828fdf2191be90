name,figure,value
catbird_vpc,bench_cycles,2000
catbird_vpc,bench_latency_cycles,10
catbird_vpc,bench_throughput_pct,100
catbird_vpc,bench_traffic_end_ns,2436
catbird_vpc,bench_traffic_start_ns,628
catbird_vpc,cell_area_um2,1397.26
catbird_vpc,core_area_um2,117398
catbird_vpc,die_area_um2,119387
catbird_vpc,excepted_endpoints,1244
catbird_vpc,exceptions,13
catbird_vpc,hold_slack_ns,0.014962
catbird_vpc,max_delays_ns,0.9
catbird_vpc,period_ns,0.9035
catbird_vpc,power_mw,114.28
catbird_vpc,setup_slack_ns,0.088805
catbird_vpc,synth_cells,5896
catbird_vpc,timed_endpoints,12093
catbird_vpc,wire_length_um,336271
vpc_tile,bench_cycles,2000
vpc_tile,bench_latency_cycles,10
vpc_tile,bench_throughput_pct,100
vpc_tile,bench_traffic_end_ns,2436
vpc_tile,bench_traffic_start_ns,628
vpc_tile,cell_area_um2,3415.03
vpc_tile,core_area_um2,6046.62
vpc_tile,die_area_um2,6387.21
vpc_tile,excepted_endpoints,0
vpc_tile,exceptions,1
vpc_tile,hold_slack_ns,0.009562
vpc_tile,period_ns,0.9035
vpc_tile,power_mw,11.7482
vpc_tile,setup_slack_ns,0.018135
vpc_tile,synth_cells,24520
vpc_tile,timed_endpoints,10838
vpc_tile,wire_length_um,109266
