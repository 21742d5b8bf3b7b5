r93 and r94: inset taps after the route, and the core_clk root mux
=====================================================================

r86's layout of the reset change (run record r82 to r92) had three open
items: five cells on untapped wells at the ends of the hardened insets,
with the VDD opens in LVS that they cause (r88), ``core_clk`` insertion
4.027 ns against 4.0 on sign-off's extraction, and no proof from ``make
equiv``. Both runs start from r92's placement, which is r86's.

r93: taps after the placement stage
-----------------------------------

``flow/inset_taps.tcl`` finds the row pieces at both ends of each hardened
inset (the rows whose edge meets a hard blockage at the west or east core
edge) and puts one ``tapvpwrvgnd_1`` on the free site nearest the middle
of each piece, so that no point of a piece is more than 13 um from a tap.
There are eight such pieces, 19.78 and 23.92 um long. r93 ran it at the end
of the placement stage, on free sites only. The placement itself was
unchanged, but the tree, the global route and the detailed route came out
differently from there on, and the flow's final report read:

.. code-block:: text

   core_clk            -1.619      -10.636       15    31400
   asynchronous        -0.216       -1.182       12     3602

The repair stage started at -0.888 ns (-0.373 on r92) and rebalanced
1,264 tree cells. As with the taps of r90 and r91, any change ahead of the
tree builder moves the whole result, so r93 was not kept.

r94: taps on the routed layout and the root mux at drive 8
----------------------------------------------------------

The same script now runs after the repairs of both modes, on the routed
database, before the filler cells (Makefile, ``routed.odb``). A tap has no
signal pin and only the rails on met1, so it needs no route. It put the
same eight taps at the same places as on the placement, which shows that
those sites stay free through the tree and the repairs:

.. code-block:: text

   inset_taps: TAP_inset_3 at (19.32, 1346.40) in the piece 10.12 to 29.90 um
   inset_taps: TAP_inset_5 at (3058.08, 1346.40) in the piece 3046.58 to 3070.50 um
   inset_taps: 8 taps in 8 row pieces at the ends of the hardened insets

For the insertion we read the latest sink's path on sign-off's extraction
of r86 (ss_100C_1v60): 0.455 ns in the ``mux2_4`` at the root, 2.707 ns in
eight ``clkinv_16`` of the trunk and H-tree, 0.281 ns in a delay cell of the
balance, 0.315 ns in the gate copy and 0.268 ns in wires. The latest sinks
that no delay cell delays come at 3.998 ns, so taking out delay cells alone
could not bring the tree under 4.0 ns with any margin. A ``mux2_8`` in the
root's place, timed on the same parasitics, moved every sink by 0.093 ns
(4.027 to 3.934 ns). The func repairs now make that swap among their last
clock changes (``root_mux_drive`` in ``flow/eco.tcl``), where the mux is
legalized and its nets are routed again. The repairs up to that step gave
exactly r92's log.

Sign-off's extraction reads the tree about 0.28 ns later than the router's
own (the flow's report gave 3.730 ns on r86). With the same rules file it
finds more capacitance: 0.126 pF against 0.105 pF on
``core_clk_tree_422_clk`` of r86's layout. Metal fill is no part of it,
since the extraction gave the same figure with the fill removed.

``signoff run --only clocks,slack,electrical,placement,lvs --out
build/signoff/r94`` and the own clock check on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - r86
     - r94
   * - worst setup, sign-off (``tag_time[37]``, func, ss_100C_1v60)
     - +0.059 ns
     - +0.066 ns
   * - worst setup between registers, func, ss_100C_1v60
     - -
     - +0.158 ns
   * - worst hold, sign-off (shift, ff_n40C_1v95)
     - +0.067 ns
     - +0.067 ns
   * - ``core_clk`` insertion (own check)
     - 4.027 ns
     - 3.949 ns
   * - ``core_clk`` skew (own check)
     - 0.497 ns
     - 0.501 ns
   * - tap item of the placement group
     - 5 cells on untapped wells (r88)
     - passed
   * - LVS
     - VDD in 4 pieces (r88)
     - passed
   * - flow's final report, setup / hold
     - +0.232 / +0.113 ns
     - +0.234 / +0.112 ns

The placement and LVS groups failed only on their pending rows
(``ace:placement:taps`` and ``ace:lvs:opens``), which no longer matched a
failure and are taken out. LVS found VDD in one piece. Sign-off's early run reads the placed
design, which has no taps in those pieces yet, so its tap item stays
listed in ``signoff/pending``.

Equivalence
-----------

``make equiv`` found no relation between the registers within its budget on
r92's netlist. With four reset rounds the proof of the layout's netlist
against the synthesized one stopped at ``reg_rdata``, whose clock gate's
enable comes from the unreset acknowledge synchronizer and ``ack_seen``
and which the layout copies four times. With eight rounds that proof
passes in 42 s, but from the RTL to the routed netlist in one job it still
found nothing. The check now runs two proofs: the RTL against the
synthesized netlist, guided by the stages of synthesis, and the
synthesized netlist against the layout's (tools/README.rst). On r94's
netlist ``make equiv`` passed in 85 s (44 s for the second proof), and its
bad case still fails on ``trk_out[0]`` alone.

Not run here: the DRC group and the rest of sign-off, which the whole
sign-off on a clean checkout runs.
