r43 to r49: the antenna, port buffer, slew and clock misses of r32
===================================================================

r32 left four kinds of miss in sign-off's timing and layout groups: one
antenna piece at an SRAM pin, no buffer at the four ``fe_data`` ports,
clock-pin slew at tt_025C_1v80 on five registers, and ``scan_clk`` port skew
in ``shift``. Each fix was first tried alone on r32's placement or clock
trees, with sign-off's groups on the result, and then the fixes were taken
into one flow (r43 to r46). r48 and r49 came after the release run r47.

Antenna at ``u_spec1`` ``addr0[7]``
-------------------------------------

Sign-off's report gave the pin's met3 ratio against the pin's own gate
alone, with neither the three diodes on the net nor the load gate counted::

    Pin: u_spec1.u_sram/addr0[7] ... Layer: met3  Partial area ratio: 957.33  Required ratio: 400.00 (Side area) (VIOLATED)
    Pin: antload154/A ...            Layer: met3  Partial area ratio: 218.07  Required ratio: 3834.44 (Side area)

The router's own check of the same net gave 227.56 against 3,834.44, so
the note on r32, which blamed the load gate, was wrong. Disconnecting the
load gate left the figure at 957.33. The net's via2 landed off centre on
the pin. Its met3 square, 0.33 um wide, reaches 25 to 55 nm past the pin
shape, and the checker cuts the pin out of the wires. That leaves a strip
touching the pin but not the via, and the strip was judged with all of the
net's met3 against the pin's gate area alone. On r32, 202 of the 768
connected SRAM input pins had a via from below on them. Only
``addr0[7]`` went over, and the next two came to 224.65 and 197.74.

``antennas.tcl`` now blocks the cut layer under every connected SRAM input
pin (via2 under met3 pins, via3 under met4 pins, 768 shapes) before the
antenna repair and the second global route, so the router enters each pin
on its own layer or from above. On r32's clock trees this gave 0 antenna
nets at sign-off, routing passing with 0 violations, and setup +0.209 ns
and hold +0.099 ns. The worst SRAM pin figure left is 350.27 at
``u_chunk1`` ``csb1`` on met4, the same as on r32, where the router and sign-off
agree.

Port buffers at ``fe_data``
---------------------------

After the clock trees, ``capture.tcl`` now puts one ``buf_4`` between each
``fe_data`` pin and its two capture flops. Each buffer goes on the free place
nearest its pin, 17.9 to 21.1 um away, and is firm and dont-touch. The
placement stages were unchanged, which was the fault of r34. The capture
check now accepts one plain buffer a lane, the same cell on every lane,
within 50 um of the pin, and its bad case plants buffers on two lanes only,
of two cells, one of them 78.7 um from its pin. On r32's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - with port buffers
   * - port_buffers
     - 4 ports without
     - pass
   * - Capture data delay, ss
     - 0.024 to 0.032 ns
     - 0.255 to 0.263 ns
   * - Lane offset spread, ss, rise and fall
     - 0.008 and 0.009 ns
     - 0.009 and 0.008 ns
   * - Least setup and hold slack in the capture table, ss
     - 2.333 and 1.873 ns
     - 2.103 and 2.033 ns
   * - Sign-off setup and hold
     - +0.190 and +0.096 ns
     - +0.281 and +0.090 ns

r43: both fixes in one flow
---------------------------

r43 ran the flow from placement with both fixes (commit 6912b76, 8
threads). Every round of the repair stage ended with 0 router violations,
in five ``func`` rounds, at setup +0.298 ns and hold +0.099 ns.
Sign-off's antenna, electrical, clocks, slack and routing groups::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row ace:antenna: remove the row
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst trk_out[33] 0.8498 ns (at most 0.5), hold84743/X 0.8498 ns (at most 0.5)
    FAIL  slack        42 of 43 items passed
            fail pending/hold/func/ff_n40C_1v95: nothing fails under the pending row ace:slack:hold/func/ff_n40C_1v95: remove the row
    OPEN  clocks       13 of 16 items passed
            fail slew/func/tt_025C_1v80: 216.57 ps (at most 150), u_regs.run$_DFF_PP0_/CLK; 5 of 13118 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.6678 ns (at most 1.2), u_regs.u_handshake.reg_ack$_DFF_PP0_/CLK at 2.979, mean 4.647; 35 of 543 port registers over
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=6.2608e+06 period_ns=9.775 setup_slack_ns=0.10465 hold_slack_ns=0.093238

The antenna piece and the port buffers were gone. The new slew miss was at
two ``trk_out`` ports. In the ``shift`` round the repair stage's hold
repair had put a ``buf_1`` 230 um from the ``trk_out[33]`` pin, and that
round's slew count looked only at ``func``, so nothing caught it. The
stage's own report showed it::

    trk_out[134]                            0.50    0.79   -0.29 (VIOLATED)
    trk_out[33]                             0.50    0.76   -0.26 (VIOLATED)

r44: a second ``shift`` round
-----------------------------

The repair stage now counts slew misses in ``shift`` too, and runs a second
``shift`` round with the design repair where the first leaves one. On r43's
global route it gave the same ``func`` result as r43 and then::

    eco: shift round 1 leaves 4 slew misses
    eco: shift round 2 leaves 0 slew misses
    worst slack max 0.312
    worst slack min 0.114

Sign-off's electrical and antenna groups on r44 passed every item and asked
only for the pending rows of r32 to go::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row ace:antenna: remove the row
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row ace:electrical: remove the row

Both rows are gone, and the row for the flow's own final report moved to
the project's key ``flow_report:slack`` (see the sign-off notes).

Clock-pin slew and ``scan_clk`` port skew (r45, r46, not kept)
---------------------------------------------------------------

The five registers over 150 ps at tt_025C_1v80 (``qshift[0..3]`` and
``run``) are on ``core_clk`` behind ``u_regs.u_gate_ctrl``. Global
placement left that gate at (1768, 1606) um, about 600 um from its
registers near y = 986 to 1108 um. With five registers the gate's own
buffer is their leaf, and the builder puts that buffer on the gate, so a
clkbuf_16 drove about 650 um of wire to them. The ``scan_clk`` miss comes
from the repair after the trees. ``scan_clk`` is no clock in ``func``, so
that repair took the register port's scan branch for a data net and rebuilt
it as six buffers and inverters without its delay cell. The register port
then came 1.7 ns ahead of the mean in ``shift``, which is also why three
delay cells in r37 changed nothing.

Four trials on r32's placement moved every clock gate whose registers make
one leaf to their centre (nine gates, ``u_gate_ctrl`` by 563 um), put two
``clkdlybuf4s50_2`` on the register port's scan branch and one
``clkdlybuf4s25_2`` on the ``fe_clk`` mux's branch, which keeps the capture
flops' ``shift`` window, and kept both branches from repair. The last of
them also put a clkbuf_16 half way along the trk_clk tree's 1,514 um root
hop. On that trial sign-off's clocks group passed (tt slew 123.1 ps,
``scan_clk`` port skew 0.754 ns), but setup in ``func`` came to -0.199 ns,
and across the four trials the repair stage ended anywhere from -0.198 to
+0.371 ns.

In the whole flow on r44's placement neither form held:

.. list-table::
   :header-rows: 1

   * - Run
     - Change on r44
     - Repair stage, ``func``
     - core_clk at the end
   * - r45
     - gates among their registers, scan delays kept, trk_clk hop repeater
     - 5 rounds, 1 slew miss left, setup +0.162 ns
     - balanced toward 7.886 ns, insertion 7.85 ns (repair-stage extraction)
   * - r46
     - the same without the hop repeater
     - 5 rounds, tree nets split in every round, 3 slew misses left, setup +0.054 ns; ``shift`` 4 slew misses left
     - never balanced

On r45 one top branch of the core_clk tree carried 2.76 ns of delay cells
(two ``clkdlybuf4s50_2`` and a ``clkdlybuf4s25_2`` below
``core_clk_tree_2078``), and its registers set the latest arrival, 7.85 ns.
The balance then delayed everything else toward it. We have not found which
of the changes started that. Both clock items stay in signoff/pending with
r43's figures, and the flow is r44's.

The flow at the commit of this record is r44's.

r48 and r49: each half of the clock fix alone
---------------------------------------------

After the release run r47 the two halves of the clock fix were tried
apart on r47's placement (4 threads), to find which of them upset the
repair stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Change on r47
     - Repair stage, ``func``
     - Repair stage, ``shift``
   * - r47
     - none (release)
     - balanced toward 5.067 ns, 0 slew misses, setup +0.298 ns
     - setup +0.312 ns, hold +0.114 ns, 0 slew misses
   * - r48
     - clock gates among their registers only
     - balanced toward 5.199 ns, 2 slew misses left after five rounds, setup +0.204 ns
     - setup -0.369 ns (already -0.371 ns before the ``shift`` repairs), hold +0.115 ns
   * - r49
     - scan-branch delay cells kept from repair only
     - tree nets split in every round, never balanced, 3 slew misses left, setup +0.593 ns
     - 3 slew misses left, hold +0.130 ns

Neither half holds alone. Each small change to the clock trees moves the
repair stage's reroutes and tree splits enough to give a different result,
so the clock items stay open with r47's figures. Counting r45 and r46 as
one attempt, three attempts have missed them. A repair stage that converges
from any start, rather than a narrower fix, is the next step. r48 and r49
were not taken to sign-off.
