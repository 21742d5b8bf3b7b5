r15: reg_clk repeaters, trunk and hub, sign-off on the routed layout
=====================================================================

r15 reran the tree, routing and GDS on r14's placement (``build/flow/r14``)
with repeaters from the ``reg_clk`` pin to its mux, r14's trunk and hub,
and r12's two balancing passes on global-route wires. It routed with no
violation, kept every gcell edge within its tracks, and met setup and hold
on the flow's extraction::

    core_clk            0.554        0.000        0    29121      (setup, ss_100C_1v60)
    core_clk            0.062        0.000        0    29121      (hold, ff_n40C_1v95)
    core_clk    12624      3.724      4.407    0.683              (arrival, ss)

Sign-off (slack, electrical, parasitics, antenna and placement; it was
stopped before clocks and routing) passed placement, antenna and
parasitics and found::

    fail slew/func/ss_100C_1v60: 31 pins over; worst antbuf70068/A 1.426 ns (at most 0.5) ...
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst gen_lane[2].u_lane.u_bank1.u_sram/dout1[20] 29.55 fF (at most 27.56)
    fail output_hold/shift/ff_n40C_1v95: -0.008876 ns (at least 0), u_regs.u_handshake.reg_rdata[11]$_DFF_P_/Q to reg_rdata[11]

The slow edges are on the ``test_mode`` tree and on the ``scan_out`` nets
behind the new buffers (0.88 to 1.40 ns at the pins). Both nets are
constant under the functional case analysis, and the flow's repairs leave
constant nets as they are, so the long wires from the north pins across
the die kept one driver each. r16 repairs the design once with the case
analysis of ``test_mode`` lifted, keeps a fifth of the capacitance limits
(``CAP_MARGIN`` = 20), and repairs shift-mode hold with a margin of 0.1 ns
in place of 0.05.
