# After the tree builder: our core_clk, reg_clk and fe_clk trees, then timing repair on the built trees

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] capture.tcl]

# core_clk from the mux at the north pin down the column, and reg_clk from the east pin. The trunk
# buffer is common to every sink, so it adds insertion but no skew.
set clock_tree::count 0
clock_tree::inverting_mux u_core_clk_mux.u_cell
set core [clock_tree::own_tree u_core_clk_mux.u_cell core_clk]
set register [clock_tree::own_tree u_reg_clk_mux.u_cell reg_clk]

# fe_clk local to the capture flops, and a port buffer ahead of each lane's pair
capture::tree
capture::buffer_ports
detailed_placement

# Early branches delayed toward the latest register of each tree. The clock is propagated from here
# on, and the constraints are read again below.
set_propagated_clock [all_clocks]
clock_tree::balance_tree $core core_clk
clock_tree::balance_tree $register reg_clk

# Wide nets such as the core reset, and test_mode, get a tree instead of placement's buffer chains
foreach net [concat [clock_tree::wide_nets 1000] [[[ord::get_db_block] findBTerm test_mode] getNet]] {
    clock_tree::rebuild $net tree_[$net getName]
}
detailed_placement

# Constraints again with the tree built. SDC_FILE is unset by now, so the Makefile passes ACE_SDC.
set ::clock_tree_built 1
read_sdc $::env(ACE_SDC)
estimate_parasitics -placement

# Nets that test_mode holds constant, test_mode itself and the scan outputs among them, get no design
# repair under the case analysis, and their long wires reached 1.4 ns edges (r15). They are repaired
# with it lifted, and it is set again for the timing repair.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Setup and hold at both corners, then legal places for what the repair added
repair_timing_helper
detailed_placement
