name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.09504e+06
ace,core_area_um2,7.26167e+06
ace,die_area_um2,7.37846e+06
ace,excepted_endpoints,244
ace,exceptions,17
ace,hold_slack_ns,0.100312
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,286.589
ace,setup_slack_ns,0.340514
ace,synth_cells,62134
ace,timed_endpoints,69290
ace,wire_length_um,6.34324e+06
