name,figure,value
katydidon,bench_cycles_per_1000_decisions,4000
katydidon,bench_traffic_end_ns,9.95594e+06
katydidon,bench_traffic_start_ns,6.98428e+06
katydidon,cell_area_um2,507709
katydidon,core_area_um2,3.74562e+06
katydidon,die_area_um2,7.08156e+06
katydidon,excepted_endpoints,868
katydidon,exceptions,10
katydidon,hold_slack_ns,0.046531
katydidon,max_delays_ns,9.7
katydidon,period_ns,9.708
katydidon,power_mw,55.2129
katydidon,setup_slack_ns,0.048535
katydidon,synth_cells,23202
katydidon,timed_endpoints,39895
katydidon,wire_length_um,2.13804e+06
