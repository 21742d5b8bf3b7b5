r50 to r52: the two clock items of sign-off as the repair stage's last step
===========================================================================

r47 left two items open in sign-off's clocks group, and three attempts to
fix them at the trees (r45/r46, r48, r49, run record r43) had each upset the
repair stage's balance of ``core_clk``::

    fail slew/func/tt_025C_1v80: 201.79 ps (at most 150), u_regs.run$_DFF_PP0_/CLK; 5 of 13118 pins over
    fail port_skew/shift/ss_100C_1v60/scan_clk: 1.6678 ns (at most 1.2), u_regs.u_handshake.reg_ack$_DFF_PP0_/CLK at 2.98, mean 4.648; 35 of 543 port registers over

These runs make both changes after the repair stage's rounds, on the routed
layout, where no later repair or balance acts on them. Each began from
r47's global route (a copy of the release build of 9b1bd8c) and ran the
detailed route, the repair stage, the fill and the final report on 8
threads; the repair stage's rounds repeated r47's to the cell (``func``
round 5: 78 cells added, 628 nets touched).

What the causes were
--------------------

Read on r47's final layout with the flow's extraction at ss_100C_1v60, the
register clock pins over 0.18 ns were three leaf nets, each driven by the
``clkbuf_16`` beside a clock gate::

    slew 0.283 u_regs.run$_DFF_PP0_/CLK net core_clk_tree_392_clk driver core_clk_tree_392/X (sky130_fd_sc_hd__clkbuf_16) arrival 4.865
    slew 0.201 u_regs.u_key_store.gen_key[4].snap[7]$_DFF_PP0_/CLK net core_clk_tree_134_clk driver core_clk_tree_134/X (sky130_fd_sc_hd__clkbuf_16) arrival 4.705
    slew 0.196 u_regs.u_key_store.gen_key[3].snap[8]$_DFF_PP0_/CLK net core_clk_tree_156_clk driver core_clk_tree_156/X (sky130_fd_sc_hd__clkbuf_16) arrival 4.717

0.283 ns at the slow corner is 201.8 ps at tt_025C_1v80 in sign-off, so the
limit of 150 ps is about 0.21 ns here; the stage now acts above 0.205 ns.
The register port's 38 registers in ``shift`` arrive 1.35 ns before the
mean of every other register, since the register port's tree below its
mux is far shorter than that of ``core_clk``.

r50: a second ``clkbuf_16`` among the registers
-----------------------------------------------

Each slow leaf got a ``clkbuf_16`` at the centre of its slow registers,
fed by the old driver. The register port's branch got two
``clkdlybuf4s50_2``; the stage then matched the port's registers by their
names in the timer, which missed the 32 with brackets in their names, so
it judged six registers 1.70 ns early where the 38 are 1.35 ns early::

    eco: core_clk_tree_392_clk: 5 register clock pins up to 0.284 ns, core_clk_tree_392_leaf_202 among them, 597 um from core_clk_tree_392
    eco: func hold after the clock changes, 65 cells added, 289 nets touched, 176 more wires taken up
    eco: func clock changes leave 3 slew misses
    eco: 6 registers behind u_reg_clk_mux.u_cell arrive 1.700 ns before the mean of the other 13112
    eco: 2 delay cells of about 1.90 ns in front of u_reg_clk_mux.u_cell/A1

The three slew misses were hold buffers on ``u_regs.u_key_store`` nets
(0.57 ns against 0.5 in the stage's own count). Sign-off's clocks,
electrical and slack groups on r50 all passed (the clocks group failed only
on its pending row, which asked to be removed): clock-pin slew at
tt_025C_1v80 132.9 ps, ``scan_clk`` port skew in ``shift`` 0.450 ns (now
``reg_rdata[1]`` at 5.111 ns, late), setup +0.110 ns and hold +0.090 ns.
The flow's final report gave -0.049 ns of setup at one ``core_clk`` end.

r51: the driver moves toward its registers (kept)
-------------------------------------------------

The slow leaf's driver moves toward the centre of its loads: all the way
when they are within 350 um, half way when they are farther. The port's
registers are now found by their database names (all 38), and hold and
then slew are repaired and routed after the change::

    eco: core_clk_tree_392_clk: 5 register clock pins up to 0.284 ns, core_clk_tree_392 moved 298 um toward its 5 loads 597 um away
    eco: core_clk_tree_156_clk: 16 register clock pins up to 0.208 ns, core_clk_tree_156 moved 124 um toward its 16 loads 124 um away
    eco: core_clk_tree_134_clk: 16 register clock pins up to 0.217 ns, core_clk_tree_134 moved 185 um toward its 16 loads 185 um away
    eco: func hold repair after the clock changes, 59 cells added, 592 nets touched, 478 more wires taken up
    eco: func clock changes leave 0 slew misses
    eco: 38 registers behind u_reg_clk_mux.u_cell arrive 1.352 ns before the mean of the other 13080
    eco: 2 delay cells of about 1.50 ns in front of u_reg_clk_mux.u_cell/A1
    eco: shift hold repair after the clock changes, 18 cells added, 143 nets touched, 107 more wires taken up
    eco: shift slew repair after the clock changes, 1 cells added, 125 nets touched, 123 more wires taken up
    eco: shift clock changes leave 0 slew misses

Sign-off's clocks, electrical and slack groups on r51::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row ace:clocks: remove the row
    figures: period_ns=9.775 setup_slack_ns=0.26703 hold_slack_ns=0.094347

.. list-table::
   :header-rows: 1

   * - Figure
     - r47
     - r50
     - r51
   * - Clock-pin slew at tt_025C_1v80 (at most 150 ps)
     - 201.8 ps, 5 pins over
     - 132.9 ps
     - 125.9 ps
   * - ``scan_clk`` port skew in ``shift``, ss (at most 1.2 ns)
     - 1.668 ns, 35 registers over
     - 0.450 ns
     - 0.384 ns
   * - Sign-off setup, hold
     - +0.105, +0.093 ns
     - +0.110, +0.090 ns
     - +0.267, +0.094 ns
   * - Flow's final report, ``core_clk`` setup
     - -0.054 ns
     - -0.049 ns
     - +0.370 ns
   * - core_clk insertion and skew (own check, sign-off's extraction)
     - 5.284, 0.851 ns
     - not run
     - 5.494, 1.061 ns

The price is on the own check of ``core_clk``: ``u_regs.run`` and the four
``qshift`` registers came 0.34 ns later on the flow's extraction (4.865 to
5.207 ns), since the clock gate's ``sdlclkp_4`` now drives 300 um of wire
to the moved buffer, and they set the latest arrival. Both ``core_clk``
targets were already missed and stay pending; the figures there come
from the run that signs off.

r52: the clock gate moves with its buffer (not kept)
----------------------------------------------------

To keep the strong tree cell above the gate driving the long wire, a gate
that feeds only the slow leaf's driver moved with it to the registers. On
``u_gate_ctrl`` the cell above was a ``clkdlybuf4s`` delay cell of the
balance, not a tree inverter, and the gate's clock pin came to a 1.57 ns
edge::

    u_regs.u_gate_ctrl.u_cell/CLK           0.50    1.57   -1.07 (VIOLATED)
    core_clk_delay_129/X                    0.50    1.55   -1.05 (VIOLATED)
    eco: func clock changes leave 4 slew misses

``u_regs.run`` came at 6.231 ns, and the flow's report gave ``core_clk``
skew 1.971 ns. r52 had no sign-off run.

The flow at commit 65c5741 is r51's. Run r54 (record r54 and r55) took it
from a clean checkout of 9218360 and repeated r51 to the cell.
