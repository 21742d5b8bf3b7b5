# Before the tree builder: muxes at their pins, scan_clk to every mux, the builder's nets

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] padding.tcl]

# Muxes beside their pins: core_clk and scan_clk north, trk_clk west. The fe_clk mux has stood above the
# capture flops since placement. The register port's logic was placed in band B by the column, far from
# the reg_clk pin, so that mux stands among its registers, with repeaters from the pin: at the east pin
# its scan_clk came 1.5 ns after the mean of the shift mode (r12).
set muxes {u_core_clk_mux.u_cell u_fe_clk_mux.u_cell u_trk_clk_mux.u_cell u_reg_clk_mux.u_cell}
clock_tree::mux_to_pin u_core_clk_mux.u_cell core_clk -4.0 -12.0
# With the feedthrough's stages placed in the middle of the core (feedthrough_middle), the trk_clk mux
# stands among them too, with repeaters from the pin: at the west pin scan_clk reached it 2 mm from the
# north pins, the feedthrough's registers came in shift after the core registers, and trk_in took hold
# cells that func setup paid for (r71)
floorplan::arrange
if {$floorplan::feedthrough_offset ne ""} {
    clock_tree::mux_to_loads u_trk_clk_mux.u_cell
    clock_tree::port_chain trk_clk u_trk_clk_mux.u_cell A0
} else {
    clock_tree::mux_to_pin u_trk_clk_mux.u_cell trk_clk 12.0 -2.0
}
clock_tree::mux_to_loads u_reg_clk_mux.u_cell
clock_tree::port_chain reg_clk u_reg_clk_mux.u_cell A0

# In the shift mode every register runs on scan_clk, and the register port's short tree put its
# registers 1.30 ns ahead of the mean arrival at the ports, against 1.2 ns allowed (r17). A delay cell
# on that mux's scan branch alone moves them toward the mean without touching reg_clk.
clock_tree::scan_branches $muxes {u_reg_clk_mux.u_cell sky130_fd_sc_hd__clkdlybuf4s50_2}

# trk_clk goes to the tree builder. core_clk and reg_clk are left out, because the builder makes them
# too deep and does not balance their gated branches, and fe_clk, because it made three buffer levels
# to the capture flops (1.53 ns at ss_100C_1v60 in r23). Their trees are ours, built in the hook after
# the builder, since the flow copies clock inverters out to their loads before it.
set others {}
foreach mux {u_trk_clk_mux.u_cell} {
    set net [clock_tree::output_net $mux X]
    lappend others [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend others [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [concat -clk_nets [list $others] \
    -buf_list [list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -repair_clock_nets]
puts "clock_tree: the tree builder on $others"

detailed_placement
