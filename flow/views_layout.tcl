# Abstract and netlist with supplies of the final layout

read_db $::env(DB)

# Every layer that the block uses is blocked over the whole die, so the top routes around it. The
# met5 straps cross the whole die anyway.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# For LVS at the top: every cell, the physical ones included, with its supply pins
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
