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
katydidon_110,cell_area_um2,511536
katydidon_110,core_area_um2,3.74562e+06
katydidon_110,die_area_um2,7.08156e+06
katydidon_110,excepted_endpoints,872
katydidon_110,exceptions,10
katydidon_110,hold_slack_ns,0.047796
katydidon_110,max_delays_ns,9.09
katydidon_110,period_ns,9.09
katydidon_110,setup_slack_ns,0.01628
katydidon_110,synth_cells,23242
katydidon_110,timed_endpoints,40031
katydidon_110,wire_length_um,2.13509e+06
katydidon_eco1,bench_cycles_per_1000_decisions,4000
katydidon_eco1,bench_traffic_end_ns,9.95934e+06
katydidon_eco1,bench_traffic_start_ns,6.98428e+06
katydidon_eco1,cell_area_um2,509387
katydidon_eco1,core_area_um2,3.74562e+06
katydidon_eco1,die_area_um2,7.08156e+06
katydidon_eco1,excepted_endpoints,868
katydidon_eco1,exceptions,10
katydidon_eco1,hold_slack_ns,0.04651
katydidon_eco1,max_delays_ns,9.7
katydidon_eco1,period_ns,9.708
katydidon_eco1,power_mw,55.2961
katydidon_eco1,setup_slack_ns,0.048537
katydidon_eco1,synth_cells,23283
katydidon_eco1,timed_endpoints,40015
katydidon_eco1,wire_length_um,2.14843e+06
katydidon_eco2,bench_cycles_per_1000_decisions,4000
katydidon_eco2,bench_traffic_end_ns,9.95934e+06
katydidon_eco2,bench_traffic_start_ns,6.98428e+06
katydidon_eco2,cell_area_um2,509387
katydidon_eco2,core_area_um2,3.74562e+06
katydidon_eco2,die_area_um2,7.08156e+06
katydidon_eco2,excepted_endpoints,868
katydidon_eco2,exceptions,10
katydidon_eco2,hold_slack_ns,0.046508
katydidon_eco2,max_delays_ns,9.7
katydidon_eco2,period_ns,9.708
katydidon_eco2,power_mw,50.4706
katydidon_eco2,setup_slack_ns,0.048537
katydidon_eco2,synth_cells,23408
katydidon_eco2,timed_endpoints,40015
katydidon_eco2,wire_length_um,2.1484e+06
katydidon_eco3,bench_cycles_per_1000_decisions,4000
katydidon_eco3,bench_traffic_end_ns,9.95936e+06
katydidon_eco3,bench_traffic_start_ns,6.9843e+06
katydidon_eco3,cell_area_um2,509745
katydidon_eco3,core_area_um2,3.74562e+06
katydidon_eco3,die_area_um2,7.08156e+06
katydidon_eco3,excepted_endpoints,872
katydidon_eco3,exceptions,10
katydidon_eco3,hold_slack_ns,0.046515
katydidon_eco3,max_delays_ns,9.7
katydidon_eco3,period_ns,9.708
katydidon_eco3,power_mw,50.4944
katydidon_eco3,setup_slack_ns,0.048537
katydidon_eco3,synth_cells,23358
katydidon_eco3,timed_endpoints,40031
katydidon_eco3,wire_length_um,2.15171e+06
