# Routability of a placed database: the router routes a copy and reports the crowded places
read_db $::env(DB)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
set clean [check_routability -report_file $::env(REPORT_DIR)/routability.rpt]
puts "routability: [expr {$clean ? {clean} : {congested}}]"
