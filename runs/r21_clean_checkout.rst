r21: make signoff from a clean checkout
=======================================

r21 is ``make signoff`` on a fresh clone of commit 6049382 (the flow of
r20), with an empty ``build/`` and 8 threads: synthesis, the flow to GDS,
the whole sign-off in both modes, the own checks and the equivalence
check, in 7,414 s (the flow about 13 minutes, the sign-off about 107 minutes
of it, DRC the longest part). It is the first run of the target from end to
end, and it ended as the target should on a design with open items: every
check ran, and the target failed at the end on the sign-off verdict and the
own checks. The excerpt is ``r21_signoff_excerpt.txt``.

The clean build reproduced r20: the same slack (setup +0.328 ns, hold
+0.098 ns), the same nine clock-tree pins over the slew limit (worst
``core_clk_tree_1644/A`` at 0.5625 ns) and the same own clock figures
(``core_clk`` insertion 5.093 ns and skew 0.891 ns). DRC and LVS passed,
with the rest of layout, timing, function and logic::

    FAIL  antenna      0 of 1 items passed, 456 s
            fail nets: 1 nets break an antenna rule: net11748 on met3 at load_slew50425/A (ratio 400.00, at most 400.00)
    OPEN  electrical   17 of 19 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 6390 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 268, recorded as 262 (within 0.02)
    SIGNOFF FAIL ace (not signed off): 26 passed; failed: antenna, record; open: electrical

Two misses were new. The antenna check had not run on r20, and it found one
met3 ratio at the limit that the router's own check, run at the end of the
repair stage, had passed. The repair stage now runs the antenna repair with
a 10% margin after every detailed route, whether or not the router's check
finds a violation. The record check compares the figures with
``signoff.csv``, which still held r19's: r20's tree has 268 excepted
endpoints against r19's 262. The next whole sign-off records its figures.

The own checks passed except the two ``core_clk`` targets that stand in
``signoff/pending``: capture table, ``fe_clk`` insertion (at most
1.724 ns), ``trk_clk`` skew (0.028 ns), feedthrough stages, utilization
against the check's bound, four-state simulation of the RTL and the final
netlist, and the scan shift through all eight chains. The equivalence check
proved the final netlist equal to the RTL at 1,205 compare points.
