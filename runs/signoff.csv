name,figure,value
ace,bench_hypothesis_cycles,11034
ace,cell_area_um2,1.02059e+06
ace,core_area_um2,8.65066e+06
ace,die_area_um2,8.77809e+06
ace,excepted_endpoints,268
ace,exceptions,17
ace,hold_slack_ns,0.0966
ace,max_delays_ns,53.775
ace,period_ns,9.775
ace,power_mw,254.816
ace,setup_slack_ns,0.304727
ace,synth_cells,62399
ace,timed_endpoints,64459
ace,wire_length_um,5.31204e+06
