r56 to r62: the core_clk tree rebuilt with copied clock gates
============================================================

Release 1.1 (r55) met every sign-off group but the die-area goal, and missed
the project's core_clk targets on sign-off's extraction at ss_100C_1v60:
insertion 5.348 ns against 4.0 and skew 0.790 ns against 0.6. Its tree gave
every register one count of stages from a hub at the die's centre, with each
lane's 2,264 to 2,365 registers behind one clock gate over 2,500 x 1,100 um
(run record r39 to r42). These runs keep the function, the netlist of r55
(commit 79e3987), the outline (3,300 x 2,200 um core) and the floorplan, and
rebuild the core_clk tree. Each run's figures name where they were measured:

* placement: the flow's report after the tree (``cts/slow/summary.txt``),
  wires estimated from placement;
* repair stage: the project's clock check (``scripts/clock_tree.tcl``) on the
  repair stage's last extraction (``eco/shift/*_slow.spef``) of the routed
  layout;
* sign-off: the same check on sign-off's own extraction, from
  ``signoff run --only clocks,slack,electrical`` with an output folder of the
  run's own.

The screen is 3.75 ns and 0.45 ns on the repair stage's extraction, since
sign-off's reads about 0.2 ns higher.

Budget, written before r56
--------------------------

Stage delays are the slow Liberty's (ss_100C_1v60) at the planned loads, with
an input edge of 0.25 ns; the mux and wire terms are r32's measured figures.
Growth from placement to sign-off's extraction was 0.91 ns on r32's latest
path of 14 cells, about 0.065 ns a cell.

.. list-table:: core_clk, latest branch of each kind (ns)
   :header-rows: 1

   * - Term
     - Cell and load
     - Gated
     - Ungated
     - SRAM clock pin
   * - clock mux at the north pin
     - mux2_4 into the trunk (r32)
     - 0.31
     - 0.31
     - 0.31
   * - trunk, no hub buffer
     - clkbuf_16, 930 um to the top inverter, 0.23 pF
     - 0.55
     - 0.55
     - 0.55
   * - top distribution
     - four clkinv_16 levels at up to 0.32 pF, 0.36 each
     - 1.44
     - 1.44
     - 1.44
   * - leaf
     - gate copy into 0.030 pF; clkbuf_16 into 0.10 pF
     - 0.46
     - 0.38
     - 0.38
   * - wire along the branches
     - met3 and met4, r32's share less the trunk
     - 0.20
     - 0.20
     - 0.20
   * - growth to sign-off
     - 0.065 ns a cell, six cells
     - 0.39
     - 0.39
     - 0.39
   * - at sign-off
     -
     - 3.35
     - 3.27
     - 3.27

Skew: 0.08 ns between the leaf kinds, the balance's 0.12 ns tolerance, and
about 0.2 ns from the balance to sign-off (r55 added 0.35 ns there): 0.40 ns
against the 0.45 ns screen.

Where it could not close, as written then: four levels hold only where one
inverter drives six branches within 0.32 pF. Near the top the die's wires
alone pass that (an H of 2 x 825 and 4 x 550 um is 0.77 pF), so the top
would take more levels; with six, the gated branch comes to 3.68 ns on
placement and 4.20 ns at sign-off, and the stage count of the top
distribution is the term that stops the budget.

The 28 SRAM clock pins (24 in use; the four ``clk1`` pins of the read-only
ports are tied off) are sinks of the tree as registers are: each is a leaf
load clustered with the registers on its side of the macro, and the balance
reads its arrival at the pin, so they sit at the balance's one target.

The budget against the measured trees
-------------------------------------

Latest path of r56 and r60 on the repair stage's extraction, cell by cell
(``report_checks -format full_clock_expanded``):

.. list-table:: (ns)
   :header-rows: 1

   * - Term
     - Budget
     - r56
     - r60
   * - clock mux
     - 0.31
     - 0.35
     - 0.44 (into an inverter trunk)
   * - trunk
     - 0.55
     - 0.37 (clkbuf_16, split by the repair)
     - 0.27 (clkinv_16)
   * - top distribution
     - 1.44 (four levels)
     - 3.07 (eight clkinv_16 levels)
     - 2.78 (a clkbuf_16 top node and seven clkinv_16 levels)
   * - balance delay cell
     - 0
     - 0
     - 0.45 (clkbuf_2)
   * - leaf
     - 0.46
     - 0.45 (gate copy)
     - 0.43 (gate copy)
   * - wires
     - 0.20
     - 0.15
     - 0.19
   * - latest, repair stage
     - 2.96 + growth
     - 4.309
     - 4.267

The term that stops the budget is the one it named: the top distribution
took eight levels where four were planned. 2,536 gates and copies and 116
ungated leaves (about 2,650 leaves) spread over 7.3 mm2 need eight levels at
up to 0.32 pF a stage. 0.32 pF is the most that a clkinv_16 drives while its
edge stays under the 0.5 ns transition limit after routing (0.34 ns at the
slow corner on placement, 0.39 to 0.42 routed), and the clkinv_16's own
38 fF input keeps a level to two or three branches wherever the branches are
more than about 500 um apart. The leaf and the trunk came out as budgeted.
The growth from placement to the repair stage, 0.9 ns on r32, was under
0.1 ns on these trees, and from the repair stage to sign-off 0.23 to 0.32 ns
(r56, r58c, r60, r61, r62).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement: latest, skew (ns)
     - Repair stage
     - Sign-off
   * - r56
     - gates copied beside their registers, buffer leaves, no hub buffer
     - 4.351, 0.673
     - 4.309, 0.752
     - 4.543, 0.819
   * - r56b
     - r56 with the routed trim and balance
     - -
     - 4.368, 0.778
     - -
   * - r57
     - packed clusters, an inverting trunk where the tree is odd, spaced clock nets
     - 4.305, 0.701
     - 4.611, 1.205
     - -
   * - r58
     - H-tree top (depth 6), routed trim and balance
     - 4.152, 0.621
     - 4.417, 0.663
     - -
   * - r58c
     - H-tree top of depth 5, two drivers a part
     - 4.183, 0.671
     - 4.188, 0.600
     - 4.424, 0.656
   * - r59
     - r56's tree, finer delay steps before gate and buffer leaves
     - 4.254, 0.370 (final)
     - 4.303, 0.310
     - -
   * - r60
     - r58c with the finer steps, buffer top nodes and an inverter trunk
     - 4.178, 0.327
     - 4.267, 0.271
     - 4.498, 0.357
   * - r61
     - r60 with the H-tree over the branches' box, setup repair after the routed balance
     - 4.070, 0.417
     - 4.114, 0.314
     - 4.416, 0.526
   * - r61b
     - r61's global route, the repair stage aiming under 0.48 ns of transition
     - -
     - 4.122, 0.313
     - -

Placement figures are the flow's report after the tree (r59's is on the
flow's final extraction, the placement report being lost to a full disk).

r56: gates copied beside their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first global placement and before the scan chains are stitched
(``flow/gate_copies.tcl``), each clock gate whose registers do not fit one
leaf (12 pins and 0.030 pF with wire) is copied, one copy a cluster of its
registers, and the copy drives them itself: 64 gates became 2,535 cells
(2,471 copies), and 322 buffers in 64 trees carry each gate's enable to its
copies. The copies' test enables join the scan_en tree, so every copy is on
``scan_en`` and every register is in a chain. Ungated registers get a
clkbuf_16 leaf, two stages high like a gate, and the hub buffer, which had
driven the one top inverter alone, is gone. The tree kept eight inverter
levels: from the top 1, 2, 4, 7, 12, 24, 60 and 224 inverters, the upper six
with two branches each. Insertion fell by 0.8 ns from r55 (4.543 against
5.348 ns at sign-off), and skew stayed (0.819 ns). In the shift mode the
faster core registers moved the mean of the port registers, and the scan_clk
port skew went to 1.447 ns at ``trk_out`` against 1.2 (sign-off's clocks
group failed); setup +0.048 ns and hold +0.099 ns at sign-off.

r56b: the balance on routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage now ends the core_clk work with a trim and a balance on
the extracted wires: delay chains whose registers all come later than the
latest register behind no delay cell come out, and early branches get delay
in front. On r56 the latest register was itself behind no delay cell
(4.307 ns), so nothing came out, and the balance's smallest step before a
leaf (0.6 ns, for inverter leaves that pass a slow edge on) left the early
registers as they were: 4.368 and 0.778 ns.

r57: packed clusters and an odd trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Halving left parts near half their limits (two branches at 0.21 pF where
three fitted), so splits now cut where the least count of parts begins.
The tree also stopped at its first single top, with an inverting trunk when
the count was odd, and clock nets above the leaves took twice the spacing on
met3 and met4. The trunk inverter then drove both top branches far apart;
the repair split it three times, which loaded the mux with 0.124 pF
(0.72 ns), and skew went to 1.205 ns. Not kept as built; the packing and the
spacing stay in later runs.

r58 and r58c: an H-tree top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bottom-up build stops at 48 branches or fewer of one height, and an
H-tree over the core reaches them: the box is halved across its longer side
to a depth where every part's branches fit, each part's inverter stands at
the part's centre, and a node whose two parts would load one inverter past
0.32 pF gives each part an inverter of its own. With one inverter a part the
densest parts set the depth at six (r58: 4.417 and 0.663 ns), with two at
five (r58c: 4.188 and 0.600 ns, the best insertion of these runs on the
repair stage's extraction). r58c's stage delays were 0.19 to 0.39 ns,
against 0.29 to 0.51 on r56. In the shift mode a delay cell on the core_clk
mux's scan input (0.95 ns) brought the core registers to the mean of the
others, and sign-off's scan_clk port skew was 0.410 ns against 1.2
(1.447 on r56, 0.941 on r55). Sign-off on r58c: clocks, slack and
electrical passed, setup +0.006 ns, hold +0.103 ns, tt clock-pin slew
138.06 ps.

r59 and r60: finer delay steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance counted 0.3 ns more, and ended a chain with a clkbuf_4, in front
of every leaf, for an inverter leaf's slow edge. A clock gate or a buffer
restores the edge (the gate cell gives 0.136 ns into 0.02 pF for input edges
of 0.15 and 0.25 ns alike), so their leaves now take a clkbuf_2 (about
0.2 ns) for an early of 0.3 ns. On r56's tree (r59) the skew came to 0.310 ns
on the repair stage's extraction, but the 749 delay cells that the balance
put in on routed wires, after the last setup repair, left a lane's long
control path at -1.64 ns: such a balance is now followed by a setup and hold
repair where the slow corner misses. On r58c's tree (r60) the balance on
placement and global-route wires made the same steps, the routed balance
found nothing to do, and the skew came to 0.271 ns, within the 0.45 ns
screen, with setup +0.589 ns on the flow's extraction. The repair stage's
placement check failed once on r60 with every untouched cell locked (a slew
buffer over a neighbour); it now places again with all cells free.
An even tree took a clkbuf_16 at each top node so that the trunk could be an
inverter: the trunk took 0.27 ns where the buffer took 0.50, but the mux
(0.44 against 0.31) and the top buffer (0.51 against 0.39) gave it back.

r61: the H-tree over the branches' box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree's box is now that of the branches it joins, not the core's, which
also keeps the register port's small tree beside its registers. On r60's
placement the core_clk H-tree came out one level shallower (depth 4, nine
stages below the trunk, an inverter trunk), and the placement figures were
4.070 and 0.417 ns.

On r61's routed layout the rounds' own balance ran (1,083 changes toward
4.104 ns) and the routed balance added 173 cells; setup stayed positive, so
the setup repair after it did not run (+0.392 ns on the flow's extraction).
The repair stage's extraction gave 4.114 and 0.314 ns, sign-off's 4.416 and
0.526 ns: of the 235 registers later than 4.3 ns, those of lane 1 and the
ungated ones took 0.44 to 0.45 ns in wires where the others took 0.2 to
0.3. Sign-off's slack group passed on r61, and its electrical group failed
on two data pins behind one slew buffer at 0.5056 ns against 0.5, which the
repair stage's extraction had put at 0.495 ns; the clocks and power groups
were stopped unfinished to free the machine for the release. The repair
stage now aims under 0.48 ns (``ECO_MAX_TRANSITION``), and on r61's global
route (r61b) its rounds ended with no pin over 0.48 ns and the tree as
before (4.122 and 0.313 ns).

Not measured here
-----------------

The clock-net spacing rule came in with r57 and stayed in every later run,
so its effect was never measured on its own. A full disk stopped r59, r60
and the first sign-off groups of r58c part way; each was run again from its
last complete stage (r60's routing, with the placement retry that the rerun
needed, is the one reported).

What the runs gained and where the insertion stops
--------------------------------------------------

The release run r62 (``make signoff`` on a clean checkout of da21e0e, run
record r62) built r61b's tree again to the same figures on the repair
stage's extraction (4.122 and 0.313 ns). Its tree report on sign-off's
extraction (``make clock-tree-report``; cells counted from the mux, the
split is that of each group's latest register)::

    core_clk tree, corner ss_100C_1v60, parasitics extracted (ss_100C_1v60.spef), final.def
    group                                         sinks       late (ns)    cells   split of its latest sink: mux trunk inverters buffers gates delays wires (ns)
    SRAM clock pins                                  24  4.009 to 4.303   9 to 12   0.46 0.00 2.79 0.00 0.32 0.43 0.30
    gate u_cipher.u_gate                            479  3.920 to 4.167  10 to 13   0.46 0.00 2.43 0.00 0.33 0.74 0.21
    gate u_code_builder.u_gate                      557  3.945 to 4.306  10 to 13   0.46 0.00 2.81 0.00 0.28 0.40 0.36
    lane 0 gate                                    2361  3.934 to 4.319   9 to 12   0.46 0.00 2.95 0.00 0.45 0.00 0.46
    lane 1 gate                                    2260  3.935 to 4.438   9 to 12   0.46 0.00 2.83 0.00 0.38 0.32 0.45
    lane 2 gate                                    2260  3.933 to 4.280   9 to 13   0.46 0.00 2.77 0.00 0.36 0.40 0.29
    register file gates                            2907  3.917 to 4.191  10 to 13   0.46 0.00 2.48 0.00 0.40 0.66 0.20
    ungated                                        1800  3.931 to 4.389   9 to 12   0.46 0.00 2.95 0.24 0.00 0.29 0.45
    all: 12648 sinks, late latency 3.917 to 4.438 ns, spread 0.521 ns

Stages per branch: the mux, a ``clkinv_16`` trunk, five H-tree levels (depth
4), two levels built from the leaves up, and the leaf (a gate copy or a
``clkbuf_16``), that is nine cells below the mux, and up to four more where
delay cells balance an early branch.

Against r55 (release 1.1) the insertion fell from 5.348 to 4.438 ns and the
skew from 0.790 to 0.521 ns on sign-off's extraction: the skew target
(0.6 ns) is met, the insertion target (4.0 ns) is not. Three designs of the
tree were tried in this job, each well founded and each measured on both
extractions: gates copied beside their registers (r56, 4.543 ns), an H-tree
top (r58c, 4.424 ns), and the trunk with finer balance steps (r60 and r61,
4.498 and 4.416 ns). The best insertion is r61's 4.416 ns (r62 4.438 ns).
What stops it is the term that the budget named: eight levels of
``clkinv_16`` between the trunk and the leaves (2.4 to 2.9 ns), set by about
2,600 leaves over 7.3 mm2 at no more than 0.32 pF a stage, which keeps each
stage's edge under the 0.5 ns transition limit. The mux and trunk take
0.6 to 0.75 ns, the gate cell 0.3 to 0.45 ns, and sign-off's extraction
adds about 0.3 ns to the repair stage's. A smaller die, which the outline
job is to bring, shortens the top distribution by a level or two.

