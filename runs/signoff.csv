name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.10711e+06
ace,core_area_um2,6.24318e+06
ace,die_area_um2,6.3515e+06
ace,excepted_endpoints,236
ace,exceptions,17
ace,hold_slack_ns,0.111528
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,287.88
ace,setup_slack_ns,0.458579
ace,synth_cells,62228
ace,timed_endpoints,69256
ace,wire_length_um,5.94618e+06
