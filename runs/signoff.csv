name,figure,value
gmp_mapper,bench_client_gbps,103.143
gmp_mapper,bench_cycles,93909
gmp_mapper,bench_replacement_gbps,103.125
gmp_mapper,bench_request_latency,5
gmp_mapper,cell_area_um2,9960.75
gmp_mapper,core_area_um2,20634.7
gmp_mapper,die_area_um2,21920.3
gmp_mapper,excepted_endpoints,6402
gmp_mapper,exceptions,15
gmp_mapper,hold_slack_ns,0.008
gmp_mapper,max_delays_ns,0.709
gmp_mapper,period_ns,0.709
gmp_mapper,power_mw,165.66
gmp_mapper,setup_slack_ns,0.075965
gmp_mapper,synth_cells,52277
gmp_mapper,timed_endpoints,96278
gmp_mapper,wire_length_um,475541
gmp_mapper_ns,bench_client_gbps,103.143
gmp_mapper_ns,bench_cycles,93909
gmp_mapper_ns,bench_replacement_gbps,103.125
gmp_mapper_ns,bench_request_latency,5
gmp_mapper_ns,cell_area_um2,9859.36
gmp_mapper_ns,core_area_um2,20628.4
gmp_mapper_ns,die_area_um2,21913.7
gmp_mapper_ns,excepted_endpoints,6396
gmp_mapper_ns,exceptions,15
gmp_mapper_ns,hold_slack_ns,0.004782
gmp_mapper_ns,max_delays_ns,0.709
gmp_mapper_ns,period_ns,0.709
gmp_mapper_ns,power_mw,164.996
gmp_mapper_ns,setup_slack_ns,0.066156
gmp_mapper_ns,synth_cells,52277
gmp_mapper_ns,timed_endpoints,96266
gmp_mapper_ns,wire_length_um,483328
