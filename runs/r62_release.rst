r62: make signoff from a clean checkout, release 1.2
===================================================

r62 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
da21e0e with an empty build folder: the flow on 8 threads from synthesis to
GDS, the whole sign-off in both modes at three corners, the own checks and
the equivalence check. It took 6,266 s. Its netlist is r55's (62,134 cells
in sign-off's count), and its layout carries the ``core_clk`` tree of run
record r56 to r62.

The flow
--------

After the first global placement 64 of the 65 clock gates were copied into
2,486 cells (2,422 copies), with 288 buffers in 64 enable trees. The
``core_clk`` tree came out with an H-tree of depth 4 and nine cells below the
mux; the balance on placement wires made 976, 971 and 154 changes toward
3.854 ns. The repair stage's rounds ended with no pin over 0.48 ns of
transition, the trim took no delay chain out, and the flow's extraction
gave setup +0.392 ns and ``core_clk`` latencies of 3.650 to 3.936 ns. On the
repair stage's extraction the project's clock check gave 4.122 ns insertion
and 0.313 ns skew, as on r61b, which started from the same global route.
The placed cells take 27.2% of the core less the macros (25.4% on r55).

Sign-off
--------

Sign-off's verdict (excerpt in ``r62_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_hypothesis_cycles=11034 synth_cells=62134 die_area_um2=7.3785e+06 core_area_um2=7.2617e+06 cell_area_um2=1.095e+06 wire_length_um=6.3432e+06 power_mw=286.59 period_ns=9.775 setup_slack_ns=0.34051 hold_slack_ns=0.10031 timed_endpoints=69290 exceptions=17 excepted_endpoints=244 max_delays_ns=53.775

Every sign-off group passed but the die-area goal: setup +0.341 ns and hold
+0.100 ns in both modes; the clocks group (clock-pin slew at tt_025C_1v80
133.4 ps at ``gen_lane[0].u_lane.cycles[13]``, ``scan_clk`` port skew in
``shift`` 0.706 ns at ``u_trk_feedthrough.stage[136]`` against 1.2, the
``core_clk`` port registers within 0.147 ns of their mean); slew,
capacitance and port buffers; static IR drop 0.723% (13.0 mV) on VDD and
0.712% on VSS; power 286.6 mW on the workload at tt_025C_1v80 (261.7 mW on
r55: the gate copies and the balance's delay cells); DRC and LVS (5,022 s
and 3,228 s into the run); sign-off's own equivalence and rtl checks; the
mutants caught 26 of 30 and 19 of 20 in control.

The own checks and the equivalence check
----------------------------------------

* ``core_clk``: insertion 4.438 ns against 4.0 (missed, listed in
  ``signoff/pending``), skew 0.521 ns against 0.6 (met); 5.348 and 0.790 ns
  on r55. The tree report is in run record r56 to r62.
* ``trk_clk`` skew 0.255 ns; ``fe_clk`` insertion at the capture flops
  0.761 ns at most.
* Capture table: lanes within 0.005 ns on each edge at ss_100C_1v60 and
  0.002 ns at ff_n40C_1v95, least slack 2.097 ns setup and 2.042 ns hold;
  the capture flops and port buffers within 29.8 um of their pins.
* Two ``trk_clk`` stages on each of the 144 feedthrough bits; the four-state
  run on RTL and netlist; scan shift through all eight chains (2,524, 4 x
  2,525, 167, 38 and 288 flops).
* Utilization: 27.2%, under the 55% start value (miss, listed) and within
  the 66% ceiling; the check now prints both lines.
* ``make equiv``: no proof. The equivalence checker exited 2 with no
  answer: the final netlist differed from the RTL only from some power-up
  states, and no difference was found after the resets. Each copy of a
  clock gate has a latch of its own that powers up on its own, so the copies
  of one gate can start apart where the RTL's single gate cannot. The job
  now reads each library clock gate as the enable of its registers and
  compares after the three resets are held low for four rounds of every
  clock (``tools/equiv.yaml``, commit c5cd437). With it, ``make equiv`` on
  r62's netlist in the same clone proved all 1,205 compare points equal, and
  the bad case (one ``trk_out`` bit inverted in a copy of the RTL) still
  failed with that bit as the only difference. The proof now starts after
  the resets: what the two designs do during those rounds is not compared,
  so a netlist that needed a longer reset would not be caught here. Two
  tries before that job failed the same way (the gates as enables alone,
  then with the resets counted on one clock). Sign-off's own equivalence
  and rtl groups passed on r62 as they were.

``make signoff`` ended with ``signoff: failed: own-checks equiv``: the
clock tree check on the insertion, the utilization check on the start value,
and the equivalence check as above.

Views
-----

``make views`` on this run wrote every view and passed its 9,482 checks:
``ace.gds`` 237,044,382 bytes, ``ace.lef`` 221,380, ``ace.v`` 15,569,561,
``ace_power.v`` 62,782,101, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 1,075,653, 1,212,232 and 1,256,391, SPEF 144,993,005,
142,571,214 and 140,501,691, ``ace_func.sdc`` 218,433, ``ace_shift.sdc``
244,092 and ``README.txt`` 1,781. ``make capture-table RUN=r62`` and ``make
pin-order RUN=r62`` wrote ``doc/capture_table.rst`` and ``doc/pin_order.rst``
from it, ``make run-images`` the pictures in ``runs/``, and ``--record``
``runs/signoff.csv``.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of 6fd7d51 (the tag
``v1.2``) passed in 914 s: the model's 57 unit tests; sign-off's design, bench,
coverage, mutants, placement, grid, macros, sdc, constrained and exceptions
groups (its lock group reported itself not applicable there); the flow at
full size; the floorplan, routed-design, capture, feedthrough and
equivalence checks, each with its bad case.
