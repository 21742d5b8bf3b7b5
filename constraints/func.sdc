# Functional mode of ace

# Clocks
create_clock -name core_clk -period 9.775 [get_ports core_clk]
create_clock -name fe_clk -period 24.438 [get_ports fe_clk]
create_clock -name trk_clk -period 12.219 [get_ports trk_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.294 [get_clocks core_clk]
set_clock_uncertainty -setup 0.37 [get_clocks fe_clk]
set_clock_uncertainty -setup 0.367 [get_clocks trk_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk trk_clk reg_clk}]

# The flow sources this file again once the tree is built, and create_clock makes the clocks ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# test_mode is low in use: every clock mux passes its functional clock and every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Sign-off sets SCAN_EN for this mode. The flow leaves scan_en free, so that the shift paths of the chains get hold repair.
if {[info exists ::env(SCAN_EN)]} {
    # scan_en is low in use: every scan flop takes D and every clock gate follows its enable.
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Slew limit
# The SRAMs' address and mask pins ask for 0.04 ns, which no cell meets. Every net, those pins included, is held
# to 0.5 ns, the limit that the SRAMs' Liberty gives their other inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# Result port and time tag
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4.4 [get_ports {tag_time[*] res_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {tag_time[*] res_ready}]
set_output_delay {*}$core -max 4.4 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# Register port
set host [at_mean_arrival reg_clk]
set_input_delay {*}$host -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$host -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Tracking feedthrough
set tracking [at_mean_arrival trk_clk]
set_input_delay {*}$tracking -max 6.1 [get_ports {trk_in[*]}]
set_input_delay {*}$tracking -min 0.0 [get_ports {trk_in[*]}]
set_output_delay {*}$tracking -max 6.1 [get_ports {trk_out[*]}]
set_output_delay {*}$tracking -min 0.0 [get_ports {trk_out[*]}]

# Front-end samples, both edges
# A word is valid from 2.5 ns before to 2.5 ns after each fe_clk edge at the pins, so it changes between
# 2.5 ns and 12.219 - 2.5 = 9.719 ns after the edge before. These delays count from the clock pin.
set_input_delay -clock fe_clk -max 9.719 [get_ports {fe_data[*]}]
set_input_delay -clock fe_clk -min 2.5 [get_ports {fe_data[*]}]
set_input_delay -clock fe_clk -clock_fall -max 9.719 -add_delay [get_ports {fe_data[*]}]
set_input_delay -clock fe_clk -clock_fall -min 2.5 -add_delay [get_ports {fe_data[*]}]

# Clock-domain crossings
# The four clocks are asynchronous, and only fe_clk and reg_clk exchange signals with core_clk. Each path is a Gray
# pointer or handshake level into a two-flop synchronizer, or data that the protocol holds until a synchronized
# pointer or level samples it. The path keeps a bound from the launching clock pin and no hold check.

# Sample FIFO write pointer and words. One core_clk period keeps the pointer bits within a write and the words
# ahead of the synchronized pointer, which shows them two core_clk edges after it arrives.
set_max_delay -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk] 9.775
# Sample FIFO write pointer and words, asynchronous clocks
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer. It can step on every core_clk edge, so one core_clk period keeps its bits within a step.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk] 9.775
# Sample FIFO read pointer, asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Register request, and the command that reg_clk flops take no later than the edge at which the request flop rises.
# The command is captured at the second core_clk edge or later after the request reaches the synchronizer, so one
# core_clk period keeps it ahead of the request by more than a period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 9.775
# Register request and held command, asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register acknowledge and read data. The read data are copied two reg_clk edges after the acknowledge arrives,
# so one reg_clk period suffices.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 20.0
# Register acknowledge and read data, asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Reset pins
# Each reset pin goes only to two-flop synchronizers: level synchronizers on core_clk for the core logic and on
# fe_clk for the sample register, and asynchronous clears released on their own clock for the fe_clk and reg_clk
# sides. One core_clk period from the pin to every synchronizer is far inside the 200 ns that a reset lasts.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n reg_rst_n}] 9.775
# Asynchronous reset pins, no removal check
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n reg_rst_n}]

# Scan pins
# With scan_en low the chains carry nothing, but the flops' scan inputs are still timed. These paths keep the
# 24 ns that the shift mode leaves them (40 ns less the 16 ns budget), and the shift mode times the pins in full.
# The chains are stitched in the layout, so the pins drive nothing before that. The scan outputs need no bound
# here: each leaves through an AND gate with test_mode, which is held low in this mode, so they are constant.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    # Scan inputs, bounded to the first flop of each chain
    set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 24.0
    # Scan inputs, unused while scan_en is low
    set_false_path -hold -from [get_ports {scan_in[*]}]
}
