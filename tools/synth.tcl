# Synthesis of ace for the layout flow (run by tools/flow.mk)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner first since it sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Sources
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_FILES)

# Registers as written
# Constant and equal registers stay, because the sign-off RTL check pairs every register of the source with a flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize

set reports $::env(SYNTH_REPORTS)
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_results > $reports/results.txt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
