r82 to r92: the layout of the reset change
==========================================

The RTL change for review DR33 (commits d7606f3 and 7ba4ade) makes every
reset reach the ``core_clk`` logic through a level synchronizer on
``core_clk``, stops the sample register through one on ``fe_clk``, drains
the FIFO in Gray steps and opens the gate of ``reg_rdata`` from flops
without a reset. It adds 68 cells to the synthesized netlist (62,202
against 62,134). These runs take it through the flow of release 1.3 at its
outline, 3,060 x 2,040 um. Each was judged at global route or on the
flow's final report, and r84 and r86 with ``signoff run --only
clocks,slack,electrical --out build/signoff/rNN``.

r82: the scan_en tree rebuilt as a clock tree
---------------------------------------------

``make signoff`` on a clean checkout of 7ba4ade stopped at global route:

.. code-block:: text

   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 322% near (41.4, 1311.0) um.
   met1 to met4 demand 1,009,388 (894,947 for the same flow on the previous RTL), total congestion 4,845
   [ERROR GRT-0232] Routing congestion too high.

The post-tree step had rebuilt ``net56953`` for 5,714 loads as a tree of 10
stages in place of 789 cells. That net is the ``scan_en`` network behind a
``bufbuf_8`` that placement's repair put at its root, and the search for
wide nets took the ``bufbuf`` for a driver of its own. The tree's nets go
at twice the spacing (2,628 clock tree nets against 1,434). Fix (60d48d9):
the search and the buffered-load walk take ``bufbuf_N`` as a buffer, as
the scan scripts already did.

r83: the west inset of the upper tier
-------------------------------------

With that fix ``scan_en`` kept its own tree, and global route still failed
(GRT-0116, 12% of the die over 115%, up to 162% near (27.6, 1131.6) um):

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 931.5) to (41.4, 1338.6) um: 229 nets must cross
   its edge, and at these settings the router counts 234 tracks across it. Macros there: gen_lane[1].u_lane.u_bank0.u_sram.

That area is the 25 um inset between the core's west edge and lane 1's
bank 0. It lay under a soft blockage, which keeps the global placer out but
not placement's repair: after the tree 192 ``rebuffer`` and 21
``load_slew`` cells stood in it, 223 nets with a cell inside (97, 19 and
116 on the previous RTL's run, which routed). The RTL change moved the
placement as a whole, the carrier by about 1,100 um and the result port by
370 um toward the west edge, and with it the repeater chains of long nets.
Fix (0c193de): after the taps, the insets beside the wide macros lose
their rows and taps and take a hard blockage. The north row's insets stay
soft for the tie cells of its macros' port-1 inputs.

r84: routed, setup missed on tag_time
-------------------------------------

Global route left 2 edges over on met1 and none above, and the detailed
route ended with no violation. On the flow's final report setup was
+0.030 ns and hold +0.118 ns. Sign-off passed clocks and electrical and
failed slack:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.1043 ns (at least 0), tag_time[37] to u_snapshot.tag[0][37]$_DFFE_PP0P_/D;
        4 of 32524 endpoints miss, by 0.2167 ns in all

The path counts from sign-off's mean reference at 3.736 ns, runs 4.01 ns
through 17 buffers over about 2 mm to the snapshot's tag register, and the
register's clock arrives at 3.21 ns, 0.53 ns before that mean. The flow
read the same path 0.13 ns better: its reference was 3.47 ns and the
capture 3.01 ns.

r85: tag registers beside their pins (not kept)
-----------------------------------------------

A hook before global placement put each bit's two tag flops and the gates
in front of their D pins beside the ``tag_time`` pins (194 cells, the
farthest 28.8 um from its place). The placement moved again, and the
clock tree step stopped: ``capture: no free place for fe_clk_capture_454
within 60.0 um in ROW_2``, since lane 0's logic now filled the rows
beside the ``fe_clk`` mux. The change was set aside for the one below,
which leaves r84's placement as it is.

r86: input registers toward the mean
------------------------------------

In the repair stage's func clock step (0d07dbf), a leaf whose registers
take an input port with less than 0.3 ns of setup slack gets delay cells in
front of it, so that its registers come up to 0.2 ns after the mean of all
``core_clk`` registers. Four tag leaves, at 3.414 to 3.467 ns and 0.10 to
0.15 ns before that mean, got 0.30 ns each.

.. list-table::
   :header-rows: 1

   * - Figure
     - r84
     - r86
   * - Setup, flow's final report (ns)
     - +0.030
     - +0.232
   * - Setup, sign-off (ns)
     - -0.104
     - +0.059 (a recovery check of the core reset)
   * - Hold, sign-off (ns)
     - +0.067
     - +0.067
   * - Sign-off clocks, slack, electrical
     - pass, fail, pass
     - pass, pass, pass
   * - ``core_clk`` insertion and skew, own check on sign-off's extraction (ns)
     - not run
     - 4.027 and 0.497

The ``core_clk`` insertion misses its 4.0 ns target by 0.027 ns (3.889 ns on
r81). The latest sink is ``gen_lane[2].u_lane.receive_word[0]``. On this
placement the tree's H-tree has depth 4 (424 cells) where r81's had depth 3
(422 cells), and sign-off's extraction reads the latest sink 0.30 ns later
than the flow's final report (3.730 ns), against 0.14 ns on r81.

r87: three inverters a part (not kept)
--------------------------------------

With up to three inverters in a part of the H-tree, one dense part no
longer set the depth, and the tree came out at depth 3 over 42 branches.
Its top nodes carried more load, though, and the balance went toward
3.882 ns (3.754 on r86). The repair stage then ended with setup at
-4.236 ns and 4,791 cells in the clock trees, so the run was stopped there
and the setting went back to two.

r88: the release candidate, untapped wells
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 0d07dbf built
r86's layout again (the repair stage printed the same four delayed leaves).
Every group that had run passed (lock, design, size, bench, structure,
antenna, grid, crossings, coverage, macros, parasitics, electrical, slack,
corners, mutants, exceptions, clocks, constrained, sdc, equiv, gatesim,
routing, power, rtl, ir) but two:

.. code-block:: text

   FAIL  placement    3 of 4 items passed
        fail taps: 5 cells lie on a well with no tap cell (LEF class CORE WELLTAP): ANTENNA_101 at (3066.36, 927.52),
        _062420_ at (3046.58, 503.2), antload1 at (3046.58, 1346.4), gen_lane[1].u_lane.u_clock_gate.u_cell_copy154
        at (19.78, 1346.4), rebuffer13202 at (3064.06, 1346.4)
   FAIL  lvs          11 of 12 items passed
        fail opens: 1 opens: VDD is in 4 pieces, the smallest with _062420_/VPB (3050.26, 504.56)

The five cells stand in the row pieces that the macros' edges and halo leave
at the ends of the hardened insets. The rows taken out beside them had
carried the taps that also served their wells. The run was stopped in the
DRC group, since these two failures decide it.

r89 to r91: taps for the rows at the inset ends
-----------------------------------------------

Keeping one more row with its taps at each end left three cells over 15 um
from a tap on sign-off's early run. Cutting the rows before the taps (r89)
passed that run, but it moved the whole placement, and global route read
``core_clk`` latencies of 4.08 to 4.83 ns (3.09 to 3.74 on r84), so that
run was stopped. r90 (69fbf1d) kept r84's method and gave each row piece
left at an inset's end taps of its own, at both ends and at most 13 um
apart (50 taps), with the floorplan. Its placement passed sign-off's early
run (placement 2 of 2, constrained, exceptions and sdc), but the added taps
moved the placement as a whole: the flow's final report read setup
-0.408 ns on 8 endpoints, ``core_clk`` skew 0.602 ns and the latest sink at
4.146 ns, so its release run was stopped after the flow. r91 (f374644)
adds the same taps before detailed placement instead, after global
placement and its repair. It passed the early run too, and its placement
moved as well: the flow's final report read setup -1.618 ns on 22
endpoints (the code builder's ``job_sat`` into the cipher's key mux, the
snapshot's ``arm`` into the carrier, the register read mux) and skew
0.678 ns, so its release run was stopped after the flow as well.

r92: back to r86's layout
-------------------------

The flow went back to 0d07dbf's floorplan and placement hooks (5f16564),
and r92 rebuilt r86's layout: 101,210 cells after placement and the same
four delayed leaves. ``make check-routed`` and ``make check-floorplan``
pass on it, and sign-off's early run is open on its tap item (3 cells over
15 um from a tap), which ``signoff/pending`` lists with the untapped wells
and the LVS opens of r88 and the ``core_clk`` insertion of r86. Every way
tried of adding the taps in the flow moved the placement, so the mend left
to try is the same taps as an ECO on the routed layout, with the cells
beside them legalized and their nets routed again.

Not checked
-----------

``make equiv`` on r92's netlist ended INCONCLUSIVE twice, with the resets
held four and eight ticks (no relation between the registers within the
600 s budget); sign-off's equiv and rtl groups passed on the same layout
in r88. The cause was not traced. CI on a clean clone of 5f16564 also
failed ``make check-feedthrough``, whose trace of the ``trk_clk`` mux's
select stopped at an inverter pair that the repair stage had put in the
``test_mode`` tree; the check now accepts an even count (767e5c0). CI on a
clean clone of 39b6c04 passed in 1,082 s, with the listed ``make equiv``
miss printed.

r84 and r86 were not run through the whole sign-off, r88 stopped before its
DRC, LVS record and goals, r90 stopped after the flow, and r85, r87 and
r89 were not routed. Why sign-off's extraction reads the latest ``core_clk`` sink
0.30 ns later than the flow on r86 was not traced further.
