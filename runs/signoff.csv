name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.05693e+06
ace,core_area_um2,7.26167e+06
ace,die_area_um2,7.37846e+06
ace,excepted_endpoints,246
ace,exceptions,17
ace,hold_slack_ns,0.09324
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,261.641
ace,setup_slack_ns,0.104984
ace,synth_cells,62399
ace,timed_endpoints,64448
ace,wire_length_um,6.26201e+06
