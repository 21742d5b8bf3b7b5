# Scan shift mode of ace

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Once the tree is built the clock is propagated, since create_clock alone leaves it ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# test_mode selects scan_clk at every clock mux, takes each reset from its pin and holds every SRAM deselected.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the three resets high while shifting, so the reset pins reach no timed path in this mode.
set_case_analysis 1 [get_ports {core_rst_n fe_rst_n reg_rst_n}]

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

# Scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# Functional pins
# Every register runs on scan_clk here, so the functional pins get the scan budget and no path is left untimed.
set functional_inputs [get_ports {fe_data[*] tag_time[*] res_ready reg_req reg_we reg_addr[*] reg_wdata[*] trk_in[*]}]
set functional_outputs [get_ports {res_valid res_data[*] reg_ack reg_rdata[*] trk_out[*]}]
set_input_delay {*}$scan -max 16.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_output_delay {*}$scan -max 16.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs
