name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.11482e+06
ace,core_area_um2,6.24318e+06
ace,die_area_um2,6.3515e+06
ace,excepted_endpoints,234
ace,exceptions,17
ace,hold_slack_ns,0.095421
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,284.263
ace,setup_slack_ns,0.288158
ace,synth_cells,62274
ace,timed_endpoints,69367
ace,wire_length_um,6.18546e+06
