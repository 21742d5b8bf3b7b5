r19 and r20: whole sign-off in both modes
=========================================

r19 is r18's flow with one more repair: the first func round of the repair
stage gives a clock leaf the stronger inverter (clkinv_16) where its edge
at the slow corner exceeds 0.20 ns. It upsized 12 leaves and ended with
r18's slack. Its whole sign-off (``signoff run signoff/ace.toml -D
build=r19 --record``, both modes, three corners, 98 minutes) is in
``r19_signoff_excerpt.txt``, and ``signoff.csv`` holds its figures::

    FAIL  drc          3 of 4 items passed, 5400 s
            fail pending/*: nothing fails under the pending row ace:drc: remove the row
    FAIL  clocks       17 of 19 items passed, 2443 s
            fail slew/func/tt_025C_1v80: 167.1 ps (at most 150), u_spec0.rdata0[30]$_DFFE_PP_/CLK; 2 of 13118 pins over
    OPEN  electrical   17 of 19 items passed, 1973 s
            fail slew/func/ss_100C_1v60: 14 pins over; worst core_clk_tree_1616/A 0.5605 ns (at most 0.5)
    SIGNOFF FAIL ace (not signed off): 26 passed; failed: drc, clocks; open: electrical

Everything else passed: function (bench, coverage, mutants at 26 of 30
and 19 of 20, gate simulation of both netlists from three random starts
and all ones), logic (size, equivalence, the RTL check by proof,
structure, crossings), layout (placement, macros, grid, routing, antenna,
power at 254 mW, IR drop), LVS, and timing (setup +0.437 ns and hold
+0.078 ns over both modes and three corners, corners, parasitics, SDC,
constraints, exceptions). The DRC deck found nothing, and its only failed
item is the pending row that had been kept for it while no deck run had
ended on this floorplan. The row is gone.

Two clock-pin edges at the typical corner were over 150 ps behind one
leaf, which drove two read-data flops under the spectrum macro and one
above it, so its wire went 920 um round the macro through the pair gap.
r20 splits any leaf cluster whose box overlaps a macro. On r20, sign-off's
timing checks (``--only clocks,electrical,slack``) gave::

    PASS  clocks       (every item but the pending row that r19 needed)
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 9 pins over; worst core_clk_tree_1644/A 0.5625 ns (at most 0.5)
    PASS  slack        42 of 42 items passed (setup +0.328 ns, hold +0.098 ns)

.. list-table::
   :header-rows: 1

   * - Own clock check, sign-off's extraction
     - r18
     - r20
   * - ``core_clk`` insertion (target 4.0 ns)
     - 4.898
     - 5.093
   * - ``core_clk`` skew (target 0.6 ns)
     - 0.869
     - 0.891
   * - ``trk_clk`` skew (target 0.6 ns)
     - 0.034
     - 0.028
   * - ``fe_clk`` at the capture flops (at most 2.0 ns)
     - 1.705
     - 1.724

The nine slow pins left are on five tree nets that a clkinv_16 or
clkbuf_16 already drives: pairs of branches up to 1.3 mm apart below a
clock gate's driver, and branch nets that the router took 1.5 mm round the
crowded macro channels where the tree builder had estimated half that.
No data net is over the limit. Splitting leaves at the macros made the
tree's latest branch 0.2 ns later, and ``core_clk`` insertion and skew stay
missed (best 4.47 ns and 0.675 ns in r12).

On r19 the own checks that need no extraction passed: two ``trk_clk``
stages on every feedthrough bit of the final netlist, no unknown control
output after the resets in the RTL and the final netlist, and all eight
scan chains shifting 0s, 1s and alternating bits in exactly their lengths
(2,524 to 38 flops). Its clock and capture checks did not run, because a
``make run-images`` on r19's folder, the first after the flow began to
take its scripts by content stamp, found no stamps there and rebuilt r19
from synthesis while the sign-off ran, which left its DEF newer than the
extraction. The rebuild reproduced the detailed route exactly (5,283,867
um, 764,420 vias) and every repair-stage count, and r20's folder was left
alone. The capture table of r20 is no longer kept; the front end's page
holds the current one.

A whole sign-off of r20 was started and stopped after a few minutes, to keep
the time for CI, so r20 has only the timing checks above.
