r54 and r55: make signoff from clean checkouts after the clock fixes
====================================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an
empty build folder: the flow on 8 threads from synthesis to GDS, the whole
sign-off in both modes at three corners, the own checks and the equivalence
check.

r54: commit 9218360, the clock items as the repair stage's last step
---------------------------------------------------------------------

r54 took 6,392 s. Its flow repeated r51's to the cell: the same three
leaf drivers moved, two delay cells of about 1.50 ns on the register port's
scan branch, setup +0.311 ns and hold +0.114 ns at the end of the ``shift``
repairs. Sign-off's verdict::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_hypothesis_cycles=11034 synth_cells=62399 die_area_um2=7.3785e+06 core_area_um2=7.2617e+06 cell_area_um2=1.0571e+06 wire_length_um=6.2627e+06 power_mw=261.64 period_ns=9.775 setup_slack_ns=0.26703 hold_slack_ns=0.094347 timed_endpoints=64448 exceptions=17 excepted_endpoints=246 max_delays_ns=53.775

The clocks group passed all 16 items (clock-pin slew at tt_025C_1v80
125.9 ps, ``scan_clk`` port skew in ``shift`` 0.384 ns). Static IR drop was
0.729% on VDD and 0.718% on VSS, and DRC and LVS passed (5,349 s and
3,228 s into the run). Only the die-area goal stayed open. The own checks
gave ``core_clk`` insertion 5.494 ns and skew 1.061 ns (r47: 5.284 and
0.851), both listed, and passed everything else as on r47. The equivalence
check proved the final netlist at 1,205 compare points. ``make signoff``
ended with ``signoff: failed: own-checks``, on the clock tree check.

r55: commit 79e3987, release 1.1
---------------------------------

r55 took 6,608 s. Its flow repeated r53c's to the cell: the balance toward
5.117 ns, three delay cells of about 2.10 ns on the register port's scan
branch and two of about 1.50 ns on the ``fe_clk`` mux's. Sign-off's verdict
(excerpt in ``r55_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_hypothesis_cycles=11034 synth_cells=62134 die_area_um2=7.3785e+06 core_area_um2=7.2617e+06 cell_area_um2=1.0523e+06 wire_length_um=6.2232e+06 power_mw=261.7 period_ns=9.775 setup_slack_ns=0.10008 hold_slack_ns=0.11034 timed_endpoints=64446 exceptions=17 excepted_endpoints=244 max_delays_ns=53.775

Every sign-off group passed but the die-area goal: setup +0.100 ns and hold
+0.110 ns in both modes, the clocks group (clock-pin slew at tt_025C_1v80
124.3 ps, ``scan_clk`` port skew in ``shift`` 0.941 ns at
``u_trk_feedthrough.trk_out[136]``), static IR drop 0.685% (12.3 mV) on VDD
and 0.675% on VSS, power 261.7 mW, and DRC and LVS (5,558 s and 3,574 s into
the run). The mutants were caught 26 of 30 and 19 of 20 in control.

The own checks gave ``core_clk`` insertion 5.348 ns and skew 0.790 ns, both
over their targets and listed. Everything else passed: ``trk_clk`` skew
0.201 ns, ``fe_clk`` insertion at most 0.760 ns, the capture table (lanes
within 0.009 ns rising and 0.010 ns falling at ss, least slack 2.100 ns
setup and 2.036 ns hold), the capture flops and port buffers within 27.8 um
of their pins, two ``trk_clk`` stages on each of the 144 feedthrough bits,
the four-state run on RTL and netlist, and scan shift through all eight
chains. The utilization check passed its 66% ceiling at 25.4%, 29.6 points
under the 55% start value, which stays listed. The equivalence check proved
the final netlist equal to the RTL at 1,205 compare points. ``make
signoff`` ended with ``signoff: failed: own-checks``, on the clock tree
check.

``make views`` on this run wrote every view and passed its 9,482 checks:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS, merged with the SRAM and cell layouts
     - ``ace.gds``
     - 230,715,446
   * - LEF abstract
     - ``ace.lef``
     - 222,566
   * - Final netlist
     - ``ace.v``
     - 14,381,175
   * - Netlist with supply pins
     - ``ace_power.v``
     - 61,863,271
   * - Liberty, ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (``func``)
     - ``ace_<corner>.lib``
     - 1,072,557, 1,205,280, 1,259,139
   * - SPEF from sign-off's extraction
     - ``ace_<corner>.spef``
     - 136,781,993, 134,586,407, 132,614,764
   * - Stand-alone constraints
     - ``ace_func.sdc``, ``ace_shift.sdc``
     - 222,839, 247,086
   * - Notes on the views
     - ``README.txt``
     - 1,781

Since the verdict is not SIGNOFF PASS, sign-off was not run with
``--release``. Its figures were written to ``runs/signoff.csv``, and the
capture table, the pin order and the layout pictures of ``runs/`` come from
this run.
