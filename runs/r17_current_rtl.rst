r17: the current RTL through the flow
=====================================

r12 to r16 read the RTL of commit 8680f9d, and sign-off's gate simulation
and RTL check failed on r12 because the RTL had moved on (r12's whole
sign-off). r17 runs the whole flow on a new frozen copy of ``rtl/``,
``build/flowrtl/head_a81f7d4`` (the RTL of commit a81f7d4, checksums in
``MD5SUMS``), and its files are the ones in ``build/ace`` that the sign-off
configuration names. Two changes to the trees came with it, from r16's
misses: a leaf of the clock tree no longer keeps two far registers
together, and the rebuilt ``test_mode`` and reset trees are made of buffers
only, since the own feedthrough check traces ``test_mode`` to the clock
muxes through buffers and failed on r16's inverters::

    FAIL trk_out[0]: u_trk_feedthrough.stage[0]$_DFF_P_ is clocked by  clock mux u_trk_clk_mux.u_cell is not selected by test_mode, ...

.. list-table::
   :header-rows: 1

   * - Routed, the flow's extraction
     - r16
     - r17
   * - ``core_clk`` setup WNS, ss (ns)
     - +0.403
     - +0.562
   * - Hold WNS, ff (ns)
     - +0.039
     - +0.084
   * - ``core_clk`` arrival, ss (ns)
     - 3.667 to 4.440
     - 4.005 to 4.736
   * - Skew (ns)
     - 0.773
     - 0.730
   * - Worst slew (ns, limit 0.5)
     - 0.67 (an SRAM's data input)
     - 1.47 (a lane 0 data net)
   * - Cells besides taps, diodes and fill
     - 97,999
     - 101,313

Setup and hold still pass on the flow's extraction. Splitting far pairs at
the leaves made the ``core_clk`` tree ten inverter stages deep in place of
eight, and its insertion 0.3 ns longer. The 1.47 ns edge is on
``net7340``, from a placement repair inverter at (1,260, 647) um to two
loads 250 to 290 um west of it in band C: the detailed router took it up
the column on met4 to y = 1,113 um and back, round the crowded pin faces
of the lane 0 banks and the spectrum, and nothing repairs a net after
detailed routing in this flow.

The global route again left no gcell edge over its tracks, and detailed
routing ended with no violation (157 s).

Sign-off (slack, clocks, electrical, parasitics, routing, antenna and
placement, on its own extraction)::

    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 82 pins over; worst gen_lane[0].u_lane.spec_wr_data0[30]$_DFF_P_/D 1.868 ns (at most 0.5) ...
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
            fail hold/shift/ff_n40C_1v95: -0.014769 ns (at least 0), reg_wdata[16] to u_regs.u_handshake.cmd_wdata[16]$_DFF_P_/D; 2 of 30149 endpoints miss
    OPEN  clocks       16 of 19 items passed
            fail slew/func/tt_025C_1v80: 207.38 ps (at most 150), u_spec0.rdata0[30]$_DFFE_PP_/CLK; 12 of 13118 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2997 ns (at most 1.2), u_regs.u_handshake.reg_rdata[3]$_DFF_P_/CLK at 3.163, mean 4.462; 34 of 550 port registers over

Of the 82 slow pins at ss_100C_1v60, 18 lie on the ``test_mode`` tree and
11 on the ``scan_out`` nets, whose cells the timing repairs shrink again as
in r16, 7 on ``core_clk`` tree nets, and the rest on data nets that the
detailed router lengthened, the worst the detour above. The deeper
``core_clk`` tree raised the mean ``scan_clk`` arrival, so the register
port's flops are now 1.30 ns early in the shift mode, where r16 met the
1.2 ns bound. The two shift-mode hold misses come, as in r16, from the
functional repairs on global-route wires after the shift repair.

The own checks on r17, with sign-off's extraction where they time:

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r16
     - r17
   * - ``core_clk`` insertion, target 4.0 ns
     - 4.473
     - 4.654
     - 5.106
   * - ``core_clk`` skew, target 0.6 ns
     - 0.675
     - 0.757
     - 0.924
   * - ``fe_clk`` at the capture flops, at most 2.0 ns
     - 1.867
     - 1.836
     - 1.712
   * - capture offsets, spread at ss_100C_1v60 (ns)
     - 0.230
     - 0.038
     - 0.035

The feedthrough trace, the scan shift of all eight chains, the four-state
run, the utilization and the floorplan check pass on r17. The tree of r12
remains the best measured: splitting every far pair at the leaves made
r17's ``core_clk`` tree two stages deeper, so the rule should split a pair
only over a span (a few hundred um) rather than always. What went
unchecked: sign-off's decks, power, IR drop, logic and function checks on
r17.
