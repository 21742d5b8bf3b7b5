r81: make signoff from a clean checkout, release 1.3
====================================================

r81 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
d3f8f76 with an empty build folder: the flow on 8 threads from synthesis to
GDS at the channel plan's least outline (``pingpong_north_3060.tcl`` and
its settings file, both by default), the whole sign-off in both modes at
three corners, the own checks and the equivalence check. It took 5,184 s.
Its netlist is r62's (62,134 cells in sign-off's count, the same file as
r77's), and its final DEF is byte for byte r80's.

The flow
--------

After the first global placement 64 of the clock gates were copied into
2,338 copies with 264 buffers in 64 enable trees. After the placement's
setup repair the scan_en step copied one driver of 57 pins. The
``core_clk`` tree came out with an H-tree of depth 3 and nine stages below
the trunk (422 cells); the balance on placement wires made 1,002 changes
toward 3.657 ns. In the repair stage the leaf step put a ``clkbuf_8`` behind
twelve gate copies, and the stage left no slew miss. The flow's final report
gave setup +0.253 ns (``core_clk``), +0.278 ns (``trk_clk``) and hold
+0.106 ns, with no router violation. The global route's final congestion
report shows no gcell edge over its tracks; its last iterations had
reported 11 tracks over on 11 edges before that report (r74's, 1 track),
and the detailed route ended with no violation. The placed cells take
37.2% of the core less the macros (27.2% on r62).

Sign-off
--------

Sign-off's verdict (excerpt in ``r81_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_hypothesis_cycles=11034 synth_cells=62134 die_area_um2=6.3515e+06 core_area_um2=6.2432e+06 cell_area_um2=1.0856e+06 wire_length_um=6.0658e+06 power_mw=277.52 period_ns=9.775 setup_slack_ns=0.11318 hold_slack_ns=0.091513 timed_endpoints=69122 exceptions=17 excepted_endpoints=244 max_delays_ns=53.775

Every sign-off group passed but the die-area goal (6.35 mm2 against
5.41): setup +0.113 ns and hold +0.092 ns in both modes; the clocks group
(clock-pin slew at tt_025C_1v80 144.9 ps at
``u_regs.u_key_store.gen_key[3].value[69]`` against 150, ``scan_clk`` port
skew in ``shift`` 0.246 ns against 1.2, the ``core_clk`` port registers
within 0.085 ns of their mean); slew, capacitance and port buffers; static
IR drop 0.650% (11.7 mV) on VDD at ``u_pp0`` and 0.606% (10.9 mV) on VSS,
fed from the new die's edges; power 277.5 mW on the workload at
tt_025C_1v80; routing, DRC (236 rules) and LVS (377,080 instances, 110,335
nets, 511 ports); sign-off's own equivalence and rtl checks; the mutants
caught 26 of 30 and 19 of 20 in control; the bench's hypothesis length is
11,034 cycles.

Against release 1.2 (r62):

.. list-table::
   :header-rows: 1

   * - Figure
     - r62 (da21e0e, 3,300 x 2,200 um)
     - r81 (d3f8f76, 3,060 x 2,040 um)
   * - Die area
     - 7.38 mm2
     - 6.35 mm2
   * - Cells after placement, of the core less macros
     - 27.2%
     - 37.2%
   * - Setup, hold (sign-off)
     - +0.341, +0.100 ns
     - +0.113, +0.092 ns
   * - Clock-pin slew at tt
     - 133.4 ps
     - 144.9 ps
   * - ``scan_clk`` port skew in ``shift``
     - 0.706 ns
     - 0.246 ns
   * - ``core_clk`` insertion and skew (own check)
     - 4.438 and 0.521 ns
     - 3.889 and 0.396 ns
   * - ``trk_clk`` skew, ``fe_clk`` insertion
     - 0.255, 0.761 ns
     - 0.014, 0.748 ns
   * - Power on the workload
     - 286.6 mW
     - 277.5 mW
   * - Static IR drop, VDD and VSS
     - 0.723%, 0.712%
     - 0.650%, 0.606%
   * - Wire length
     - 6,343,240 um
     - 6,065,810 um

The own checks and the equivalence check
----------------------------------------

* ``core_clk``: insertion 3.889 ns against 4.0 (met; 4.438 ns on r62),
  skew 0.396 ns against 0.6. The tree report (``make clock-tree-report``)
  gives the latest sink's path as the mux 0.46 ns, inverters 1.9 to
  2.2 ns, buffers 0.5 to 0.8 ns, gates 0.3 to 0.5 ns, delay cells up to
  0.32 ns and wires 0.14 to 0.25 ns over eight groups of sinks.
* ``trk_clk`` skew 0.014 ns; ``fe_clk`` insertion at the capture flops
  0.748 ns at most.
* Capture table: lanes within 0.004 ns on each edge at ss_100C_1v60 and
  0.002 ns at ff_n40C_1v95, every slack positive; the capture flops and
  port buffers within 26.0 um of their pins.
* Two ``trk_clk`` stages on each of the 144 feedthrough bits; the four-state
  run on RTL and netlist; scan shift through all eight chains (2,524, 4 x
  2,525, 167, 38 and 288 flops).
* Utilization: 37.2%, under the 55% start value (miss, listed) and within
  the 66% ceiling.
* ``make equiv``: proved, ``build/ace/final.v`` equal to the RTL at all
  1,205 compare points, with the job of c5cd437 (the comparison starts after
  the resets).

``make signoff`` ended with ``signoff: failed: own-checks``, from the
utilization check's start value alone.

Views and documents
-------------------

``make views`` on this run wrote every view and passed its 9,482 checks:
``ace.gds`` 217,444,094 bytes, ``ace.lef`` 224,814, ``ace.v`` 15,472,936,
``ace_power.v`` 48,906,557, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 1,100,552, 1,227,696 and 1,273,606, SPEF 153,494,130,
151,051,466 and 149,178,386, ``ace_func.sdc`` 223,449, ``ace_shift.sdc``
233,114 and ``README.txt`` 1,781. ``make capture-table RUN=r81`` and ``make
pin-order RUN=r81`` wrote ``doc/capture_table.rst`` and ``doc/pin_order.rst``
from it; the pins keep release 1.2's order on every edge (the pin names of
each edge, compared line by line with r62's document, are the same), at
the new die's positions. ``make run-images`` drew the pictures in ``runs/``,
and ``--record`` wrote ``runs/signoff.csv``.

What is kept from release 1.2
-----------------------------

The function, the frozen RTL, the locked bench and cases, the constraints,
the ``core_clk`` tree method of release 1.2 and the pin order are kept. The
capture flops stand beside the south pins (26.0 um). The feedthrough's two
stages stand side by side in the middle of the upper band, as the placer had
left them in release 1.2, not beside their own pins: there the ``trk_clk``
tree spanned the die and ``trk_clk`` missed by 3.3 to 4.4 ns (r69, r70, run
record r63 to r75). Each of the 144 bits still has exactly two stages.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of 566d1a3 (d3f8f76 and
the run record r76 to r80) passed in 1,022 s: the model's 57 unit tests;
sign-off's design, bench, coverage, mutants, placement, grid, macros, sdc,
constrained and exceptions groups (its lock group reported itself not
applicable there); the flow at full size on the new default arrangement,
whose final report matched r80's (setup +0.253 ns); the floorplan check
(every item passed, the scan_en tree's widest net 37 pins), the
routed-design, capture, feedthrough and equivalence checks, each with its
bad case.

The same run on a clean clone of the tag ``v1.3`` (6a7412f, the records on
top of d3f8f76) passed in 1,040 s.
