# Before global routing: signals on met1 to met4, clocks on met3 and met4, the whole of each layer's
# tracks, and the clock trees balanced again on global-route wires

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] capture.tcl]

set_routing_layers -signal met1-met4 -clock met3-met4

# Clock tree nets above the leaves keep twice the spacing on met3 and met4, which takes most of their
# coupling to neighbours off the extraction; a leaf's net, among its registers' pins, keeps the
# layers' own rules. From the repair stage's extraction to sign-off's the core_clk tree grew by
# 0.2 to 0.3 ns, and from placement to the repair stage by 0.6 to 0.7 ns (r32, r55).
create_ndr -name clock_space -spacing {met3:met4 *2} -width {met1:met5 *1}
set spaced 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [clock_tree::tree_cell [$iterm getInst]]} {
            set tree 1
        }
    }
    if {$tree} {
        assign_ndr -ndr clock_space -net [$net getName]
        incr spaced
    }
}
puts "clock_tree: $spaced clock tree nets above the leaves at twice the spacing on met3 and met4"

# No layer keeps tracks back. Any share on met1 left gcell edges over capacity at the pin faces of the
# SRAMs (116 tracks at 5%, 364 at 10%, 10,694 at 45%), and 5% on met2 left two after the antenna
# diodes, though every layer is under a quarter used.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# The trees were balanced on placement estimates. Routed round the macros, the clock wires moved the
# core_clk skew from 0.53 to 0.77 ns, so the early branches get delay cells again on global-route wires.
# A finer tolerance and a third pass here left more skew after extraction (0.66 and 0.75 ns in r13 and
# r14, against 0.63 in r12).
set_propagated_clock [all_clocks]
set clock_tree::count 0
clock_tree::balance_tree [clock_tree::output_net u_core_clk_mux.u_cell X] core_clk 2 global_route
clock_tree::balance_tree [clock_tree::output_net u_reg_clk_mux.u_cell X] reg_clk 1 global_route
