r16: test_mode repaired with its case analysis lifted
=====================================================

r16 ran the flow from synthesis to GDS on the frozen copy ``head_8680f9d``
of ``rtl/`` (8 threads, ``VARIANT=r16``), and its databases, DEFs, netlist
and GDS stood in ``build/ace`` until r17. Against r15 it repairs the design once
with the case analysis of ``test_mode`` lifted, keeps 20% of the
capacitance limits in every repair, and repairs shift-mode hold with a
margin of 0.1 ns.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - ``core_clk`` arrival, ss (ns)
     - Skew (ns)
   * - placement, ideal clocks
     - +0.068
     - -
     - -
     - -
   * - trees and repair, placement wires
     - +0.165
     - +0.110
     - 3.644 to 4.243
     - 0.599
   * - global route and repair
     - +0.297
     - +0.082
     - 3.721 to 4.335
     - 0.614
   * - routed, the flow's extraction (max RC)
     - +0.403
     - +0.039
     - 3.667 to 4.440
     - 0.773

After routing ``fe_clk`` met setup by 2.52 ns, ``trk_clk`` by 2.79 ns,
``reg_clk`` by 6.42 ns and recovery by 1.34 ns, and every clock met hold at
ff_n40C_1v95 by 0.039 ns or more. The global route left no gcell edge over
its tracks, and detailed routing ended with no violation and no antenna
violation after 48 s (681 antenna violations on the first wires, 57
diodes). The design holds 97,999 cells of 1.02 mm2 besides taps, diodes
and fill, 2,066 of them in the clock trees.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 41 pins over; worst load_slew64245/A 1.355 ns (at most 0.5), scan_out[5] 1.334 ns ...
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
            fail hold/shift/ff_n40C_1v95: -0.011855 ns (at least 0), reg_wdata[26] to u_regs.u_handshake.cmd_wdata[26]$_DFF_P_/D; 4 of 30181 endpoints miss
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net50464 on met4 at gen_lane[1].u_lane.u_bank0.u_sram/din0[19] (ratio 806.40, at most 400.00)
    OPEN  clocks       17 of 19 items passed
            fail slew/func/tt_025C_1v80: 286.33 ps (at most 150), gen_lane[2].u_lane.u_butterfly.u_doppler_mul.rr_sum_q[32]$_DFF_P_/CLK; 10 of 13118 pins over

Cause of what failed
--------------------

The slow edges are still on the ``test_mode`` tree and the ``scan_out``
nets. The repair with the case analysis lifted buffered them, but the
timing repairs that follow size every cell for slack and area, and a net
that ``test_mode`` holds constant has no slack to keep: the tree's
``clkbuf_16`` driver came back as a ``buf_8``, and ``scan_out_buf_5`` drives
the pin's 2 mm as a ``clkbuf_4``. Those cells need ``set_dont_touch`` once
they are repaired, or the flow has to time ``test_mode`` free as it does
``scan_en``.

The four shift-mode hold misses (at most 12 ps, register write data into
the ``core_clk`` command flops) came after the shift repair, in the
repairs on global-route wires, which time the functional mode only.

The clock-pin slew at the typical corner comes from leaves of the tree
that drive two registers far apart: the clustering keeps any pair together,
and ``core_clk_tree_511`` (a ``clkinv_8``) drives two flops 750 um apart.
A pair should stay together above the leaves only. The port skew of the
shift mode, which failed in r12, now passes with the ``reg_clk`` mux among
its registers.

The antenna fault lies on a write-data input of an SRAM, whose pins carry
only the gate area that the flow's copy of the LEF gives them. The router's
own check found no violation there.

Compared with r12, which kept its slow edges under 0.77 ns and met slack
and antenna, r16 has the ``reg_clk`` and port-buffer fixes but more slew
misses and the three faults above. The own clock check on sign-off's
extraction, the capture table and the other own checks are in the flow's
README and in the final report of this work. Not run on r16: sign-off's
decks (DRC and LVS), power, IR drop, logic and function checks.
