r39 to r42: core_clk tree attempts on the 3,300 x 2,200 um outline
==================================================================

On r32 the core_clk tree reached its latest register after 5.36 ns at
ss_100C_1v60 with sign-off's extraction, against 4.0 ns, with 0.89 ns of skew
against 0.6. We read the tree of r32 register by register (clock path, cells
from the mux to each clock pin, the clock gate above it, and its place):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Late latency (ns)
     - Cells from the mux
     - Delay cells
     - Span (um)
   * - lane 0, 1, 2 (one gate a lane)
     - 2,264 to 2,365
     - 4.47 to 5.23
     - 12 to 15
     - 1 to 4
     - 2,500 x 1,100
   * - ungated
     - 1,812
     - 4.77 to 5.36
     - 13 to 16
     - 0 to 3
     - 3,140 x 1,720
   * - code builder, cipher
     - 557, 479
     - 4.53 to 5.13
     - 12 to 14
     - 0 to 3
     - 2,590 x 860
   * - register file gates (57)
     - 5 to 128
     - 4.68 to 5.10
     - 13 to 16
     - 1 to 5
     - within 1,000 x 700

The latest path runs mux (0.31 ns), trunk buffer (0.46), hub buffer (0.62),
ten clkinv_16 stages (3.0 ns, the first ones at 0.30 to 0.41 pF and up to
0.58 ns each) and a delay cell of an earlier balance (0.49 ns). The lane
paths are shorter by nature: their gates hang from the hub, and the gate,
its buffer and six local stages took 2.1 ns, so balancing gave them one to
four delay cells. Every ungated register got ten stages because the builder
gives every load the same count of stages, and a lane gate and the buffer
beside it counted four.

Each attempt below ran the whole flow from r32's scripts with one change,
and is judged on the repair stage's last extraction (``round*_slow.spef``)
with the project's clock check. On that basis r32 gives 5.135 ns and
0.804 ns, sign-off's extraction about 0.2 ns more.

r39: a clock gate and its buffer counted as two stages
------------------------------------------------------

Measured at the slow corner, a gate and its buffer take 0.77 ns, about two
and a half inverter stages, so we counted them as two, which should have
taken two stages off every ungated register. Delay cells of the placement's
balance were also taken out before the balance on global-route wires, so
that a cell left on a branch that the wires had made the latest would go.
The tree kept ten stages below the hub::

    clock_tree: core_clk trunk from (1659, 2210) to a hub at (1722, 1281) and 1 branches, 10 inverter stages below, 2087 cells
    clock_tree: 115 delay cells of the placement's balance taken out of core_clk
    eco: core_clk balanced toward 5.285 ns, 88 changes

The lane gates now stood two stages lower, but the loads at that level were
too many and too far apart for one branch, and two more levels of inverters
were needed to join them. Insertion went to 5.340 ns and skew to 0.837 ns,
and the repair stage ended at setup +0.052 ns.

r41: the tree builder on core_clk
---------------------------------

The tree builder's help says that it balances branches behind clock gates
against the rest of a tree, and copies gates whose registers lie apart. We
gave it core_clk's mux output and every net behind its gates, with a skew
bound of 0.35 ns and gate copies allowed. It built one tree a net and did
not balance them against each other. Its report for the ungated net gave
1,876 sinks at 3.34 to 3.68 ns of latency, for lane 0's gated net 2,365
sinks at 2.89 to 3.18 ns, and it put the registers of ``core_clk`` 4.03 ns
apart over all paths.

Behind a lane gate alone its tree took 2.9 to 3.2 ns over eight buffer
levels, against 2.1 ns for our gate, buffer and six stages. Our balance on
placement then aimed at 7.59 ns. The run was stopped after its global route.

r40: buffers for branches that reach far
----------------------------------------

A clkinv_16 takes 0.038 pF at its input against 0.0075 pF for a clkbuf_16.
Six inverters on one branch use 0.23 pF of the 0.32 pF that a branch may
drive, which leaves about 450 um of wire. Branches wider than 400 um were
therefore given a clkbuf_16 (counted as two stages), so that a level could
reach further. Most branches above the leaves were wider than that, the
count rose to fourteen stages below the hub, and the tree got slower::

    clock_tree: core_clk trunk from (1659, 2210) to a hub at (1712, 1362) and 2 branches, 14 inverter stages below, 2109 cells
    clock_tree: core_clk balancing pass 1 toward 5.305 ns (latest 5.305 ns), 51 changes

Insertion came to 6.146 ns and skew to 1.469 ns, and the repair stage ended
at setup -0.430 ns and hold -0.181 ns in ``func``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stages below the hub
     - Balance target on placement (ns)
     - Insertion (ns)
     - Skew (ns)
   * - r32
     - none (reference)
     - 10
     - 4.454
     - 5.135
     - 0.804
   * - r39
     - gate and buffer as two stages, balance from the bare tree
     - 10
     - 4.612
     - 5.340
     - 0.837
   * - r41
     - the tree builder
     - 8 behind each gate, per net
     - 7.585
     - not routed
     - 4.03 by the builder
   * - r40
     - buffers on branches over 400 um
     - 14
     - 5.305
     - 6.146
     - 1.469

A last trial, r42, took out only the placement's delay cells before the
balance on global-route wires, on r32's tree. The latest register on
global-route wires came to 4.784 ns against 4.812, and the repair stage
balanced toward 5.055 ns against 5.073. The gain was within the noise, and the
repair stage ended at setup -0.136 ns after a hold round that added 1,082
cells, so the change was not kept.

Insertion and skew are from the repair stage's extraction at
ss_100C_1v60. No attempt improved on r32, so the flow keeps r32's tree and
both targets stay in signoff/pending. All three attempts ran into the same
limit. Every register has the same count of stages from a hub at the centre
of a 3.3 mm die, and the registers of each lane lie across 2.5 mm behind one
gate. With the stage count fixed by the furthest ones, insertion comes from
wire, not from logic. Even the lanes' own paths, the shortest kind, take
3.38 ns early and 3.74 ns late from the core_clk pin to a register of lane 0
without their delay cells, on sign-off's extraction of r32. A tree that
brought every other register to that figure would still end near 3.7 ns
before the skew that routing adds, so reaching 4.0 ns needs faster lane
paths as well. The next step is a tree built from the top down. It
would use buffered trunks of equal length to the middle of each region, a
copy of each lane gate in every region that holds its registers, and a local
tree below each copy, balanced by delay rather than by a count of stages.
None of the runs was taken to sign-off.
