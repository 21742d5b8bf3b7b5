r47: make signoff from a clean checkout of the release commit
===============================================================

r47 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
9b1bd8c, with an empty build folder. The flow ran with 8 threads from
synthesis to GDS, and then came the whole sign-off in both modes at three
corners, the own checks and the equivalence check. It took 5,741 s. A first
start stopped at the copy of the final DEF when the disk filled, and was
started again from an empty build folder. The flow repeated r44's figures
exactly: the repair stage balanced ``core_clk`` toward 5.067 ns and ended
at setup +0.298 ns and hold +0.099 ns in ``func`` and hold +0.114 ns in
``shift``, with no router violation in any round.

Sign-off's verdict (excerpt in ``r47_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r47
     - r32 or r38 (same outline)
   * - Setup, both modes, ss_100C_1v60
     - +0.105 ns
     - +0.190 ns
   * - Hold, both modes, ff_n40C_1v95
     - +0.093 ns
     - +0.096 ns
   * - Antenna
     - pass
     - one met3 piece at an SRAM pin
   * - Port buffers
     - pass
     - four ``fe_data`` ports without
   * - Clock-pin slew at tt_025C_1v80
     - 201.8 ps on five registers (open)
     - 187.6 ps
   * - ``scan_clk`` port skew in ``shift``
     - 1.668 ns against 1.2 (open)
     - 1.725 ns
   * - Power on the workload
     - 261.6 mW
     - 261 mW
   * - Static IR drop
     - 0.729% (13.1 mV) on VDD, 0.718% on VSS
     - 0.73%
   * - DRC, LVS
     - pass (4,842 s and 3,036 s)
     - pass
   * - Die area
     - 7.38 mm2 against 5.41 (open)
     - 7.38 mm2

The own checks found ``core_clk`` insertion 5.284 ns against 4.0 and skew
0.851 ns against 0.6, both listed. Everything else passed: ``trk_clk`` skew 0.033 ns,
``fe_clk`` insertion at most 0.764 ns, the capture table (lanes within
0.009 ns at ss, least slack 2.103 ns setup and 2.033 ns hold), the capture
flops and port buffers within 27.8 um of their pins, two ``trk_clk``
stages on each of the 144 feedthrough bits, the four-state run on RTL and
netlist, and scan shift through all eight chains. The utilization check
passed its 66% ceiling and gave 25.7%, 29.3 points under the 55% start
value, which stays listed. The equivalence check proved the final
netlist equal to the RTL at 1,205 compare points. ``make signoff`` ended
with ``signoff: failed: own-checks`` because of the clock tree check.

Since the run was not SIGNOFF PASS, sign-off was not run with
``--release``. Its figures were written to ``runs/signoff.csv``, and the
capture table, the pin order and the layout pictures of ``runs/`` come from
this run.

``make views`` on this run wrote every view and passed its 9,482 checks:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS, merged with the SRAM and cell layouts
     - ``ace.gds``
     - 234,619,940
   * - LEF abstract
     - ``ace.lef``
     - 224,785
   * - Final netlist
     - ``ace.v``
     - 14,361,168
   * - Netlist with supply pins
     - ``ace_power.v``
     - 61,602,870
   * - Liberty, ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (``func``)
     - ``ace_<corner>.lib``
     - 1,091,685, 1,227,961, 1,249,915
   * - SPEF from sign-off's extraction
     - ``ace_<corner>.spef``
     - 139,959,136, 137,577,236, 135,485,679
   * - Stand-alone constraints
     - ``ace_func.sdc``, ``ace_shift.sdc``
     - 216,455, 233,114
   * - Notes on the views
     - ``README.txt``
     - 1,781

CI (``.ci/run`` with an empty HOME) on a clean clone of f4d0a3c, which
differs from 9b1bd8c in records, documents, the pending rows and the sign-off
figures only, passed in 755 s. Its flow repeated r47's figures, and the
routed-design check listed the flow's final-report setup figure of
-0.054 ns at one ``core_clk`` end as pending under ``flow_report:slack``.
