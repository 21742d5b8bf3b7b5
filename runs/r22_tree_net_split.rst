r22 to r26: slow clock tree nets split in the repair stage
==========================================================

r20 and r21 left nine clock-tree pins over the 0.5 ns slew limit at the
slow corner. Sign-off's reports showed where: a clock gate's ``clkbuf_16``
driving 1.3 mm of wire to two inverters 0.9 mm apart (0.35 pF in all, 0.545
ns at its own output), and branch nets that the router took round the
macros for twice the tree builder's estimate. The driver's own edge makes
most of the miss, so a wider wire would not have helped, and no stronger
clock cell exists. The tree builder sizes a level's nets from the loads'
centre, while a gate's driver sits beside the gate, so the wire from the
gate to the loads' centre was counted nowhere.

The repair stage now mends such nets on the extracted layout. A tree net of
a 16-drive cell whose slowest load edge is over 0.45 ns gets a second cell
of the same kind beside the driver, which takes the far half of the loads.
When that half is a single tree cell more than 700 um away, that cell moves
towards the driver until the two edges are about equal, so that the tree
keeps its depth. Hold repair waits for the next round's extraction after such
a change. Two trials showed why. Hold repair on the unrouted new nets placed
buffers that cost lane 0 0.12 ns of setup once the nets were routed. A
buffer half way along lane 2's far branch, in place of the move, made that
branch about 0.5 ns later and left -0.11 ns of setup.

On r22 the repair stage left no slew miss by the flow's extraction, with
setup +0.258 ns and hold +0.121 ns. Sign-off's timing checks (``--only
clocks,electrical,slack,antenna,routing``) gave:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r20
     - r22
   * - Clock-tree pins over 0.5 ns at ss_100C_1v60
     - 9, worst 0.5625 ns
     - 2, worst 0.5098 ns
   * - Setup, hold (both modes, three corners)
     - +0.328, +0.098 ns
     - +0.305, +0.097 ns
   * - Clock skew (sign-off's figure)
     - 0.89 ns
     - 1.16 ns
   * - Antenna
     - not run
     - pass

The two pins left are the loads of one branch inverter whose net the flow
measured at 0.450 ns, just under the stage's threshold, against 0.510 ns at
sign-off, whose extraction includes the metal fill. The skew grew because
the split and moved branches of lanes 0 and 2 now arrive 0.3 ns earlier.

r23 is the same commit built from a clean clone. Its repair stage gave the
same counts and slack as r22 to the last digit. Its whole sign-off
(``signoff run signoff/ace.toml --record``, both modes, three corners, 116
minutes, excerpt in ``r23_signoff_excerpt.txt``) passed 27 checks, DRC,
LVS, antenna, IR drop (0.59% at most) and power (255 mW) among them, and
left only the slew check open::

    OPEN  electrical   17 of 19 items passed, 1824 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst core_clk_tree_1215/A 0.5098 ns (at most 0.5)
    PASS  drc          3 of 3 items passed, 6354 s
    SIGNOFF OPEN ace (not signed off): 27 passed; open: electrical

The own checks on r23 passed except ``core_clk`` insertion (5.101 ns) and
skew (1.218 ns), and the equivalence check proved the final netlist equal
to the RTL. ``signoff.csv`` holds r23's figures.

r24 to r26: the tree balanced again on extracted wires
------------------------------------------------------

The tree builder balances ``core_clk`` on global-route wires, and the splits
of r22 made the branches of lanes 0 and 2 earlier, so the repair stage now
also balances the tree once on the extracted layout: every branch more than
0.08 ns earlier than the latest register gets delay cells in front, in the
first round after the splits, and a later round repairs hold on the new
arrivals. Three trials led to the present script.

- r24 lowered the split threshold to 0.40 ns. Each split adds a pin to the
  net above, so the splits went on from round to round (14, 1, 2), the
  last round could not repair hold, and it ended at -0.033 ns of hold with
  four slew misses. It was not kept.
- r25 kept 0.45 ns and added the balance. The skew by the flow's extraction
  fell from 1.09 ns (r22) to 0.78 ns, but a split in the round after the
  balance put a second inverter behind a delay cell, whose edge reached
  0.70 ns.
- r26 splits no net whose driver sits behind a delay cell, lowers the
  threshold to 0.42 ns, and allows five rounds, the last without a change
  of the tree. It split 13 nets, balanced with 100 delay changes and left
  no slew miss by the flow's extraction. The final database has setup
  +0.235 ns, hold +0.105 ns and a ``core_clk`` skew of 0.709 ns by the
  flow's extraction (1.090 ns on r22).
  The net behind the weak cell (0.45 ns by the flow's extraction) is left as
  it was.

Sign-off's timing checks on r26 (``--only clocks,electrical,slack,antenna``)
and the own clock check on its extraction, against the whole sign-off of
r23:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r26
   * - Clock-tree pins over 0.5 ns at ss_100C_1v60
     - 2, worst 0.5098 ns
     - 2, worst 0.5114 ns
   * - Setup, hold (both modes, three corners)
     - +0.305, +0.097 ns
     - +0.268, +0.106 ns
   * - ``core_clk`` insertion, skew (own check)
     - 5.101, 1.218 ns
     - 5.119, 0.858 ns
   * - Clock-pin edge at tt_025C_1v80 (at most 150 ps)
     - pass
     - pass, 118.6 ps

The two pins left on r26 are the same branch inverter's loads. Its driver
sits behind a delay cell that the balance before routing placed, and a
stronger last stage in that chain is the next step. The skew target stays
missed at 0.858 ns. The flow's own extraction gave 0.709 ns on the same
database, and the clock paths of the earliest and latest registers were not
read yet, so what holds the rest is not known.
