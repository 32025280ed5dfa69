name,figure,value
katydidon,bench_cycles_per_1000_decisions,4000
katydidon,bench_traffic_end_ns,9.95554e+06
katydidon,bench_traffic_start_ns,6.98388e+06
katydidon,cell_area_um2,501849
katydidon,core_area_um2,4.105e+06
katydidon,die_area_um2,7.57262e+06
katydidon,excepted_endpoints,864
katydidon,exceptions,10
katydidon,hold_slack_ns,0.034152
katydidon,max_delays_ns,9.7
katydidon,period_ns,9.708
katydidon,power_mw,25.9881
katydidon,setup_slack_ns,0.034184
katydidon,synth_cells,23202
katydidon,timed_endpoints,39893
katydidon,wire_length_um,2.12859e+06
