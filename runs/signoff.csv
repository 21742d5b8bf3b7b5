name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.08562e+06
ace,core_area_um2,6.24318e+06
ace,die_area_um2,6.3515e+06
ace,excepted_endpoints,244
ace,exceptions,17
ace,hold_slack_ns,0.091513
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,277.522
ace,setup_slack_ns,0.113181
ace,synth_cells,62134
ace,timed_endpoints,69122
ace,wire_length_um,6.06581e+06
