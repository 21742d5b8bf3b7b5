# Power grid: met1 rails, met4 stripes in the logic, met5 straps across the die

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, with supply pins where the met5 straps meet the west and east edges
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps land on the met4 sides of each macro's supply rings
define_pdn_grid -name sram -macro -cells {^sky130_sram_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
