# After global routing: antenna diodes with a margin on the ratio, since the router's later wires
# differ from the global route, then a whole new global route

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# The incremental routes after the repairs left gcell edges over their tracks (127 in one run), which
# only a whole route removes
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
