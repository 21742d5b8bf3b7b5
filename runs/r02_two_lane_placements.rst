r02: placements of the two-lane netlist (P1 to P4)
===================================================

Before ``LANES`` became 3, the flow placed the two-lane netlist on the
twelve-macro floorplan of three rows, to find the least core and band
heights. These are the runs P1 to P4 of the flow's notes at that time. P1
placed a netlist of 49,949 cells, P2 and P3 one of 49,672, and P4 one of
49,677, so the RTL moved between P3 and P4. The figures below are the ones
recorded then. Their logs are not kept, and P4's summary was written over by
the three-lane runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Column, bands north, A, B, south (um)
     - Placed utilization
     - ``core_clk`` WNS (ns)
     - Global route
   * - P1
     - 2,646 x 1,640
     - 150; 110, 100, 100, 50
     - 56.8%
     - -3.07
     - 382% of capacity at the column, 27% of the die over 100%
   * - P2
     - 2,746 x 1,790
     - 250; 110, 166, 166, 77
     - 38.9%
     - -2.18
     - clean
   * - P3
     - 2,820 x 1,880
     - 324; 120, 195, 195, 90
     - 31.7%
     - -0.17
     - clean
   * - P4
     - 2,820 x 1,880
     - as P3
     - 31.8%
     - -0.777
     - routes, 112% at the tightest spot

In P1 the placer swelled the design by 27% in repairs of long, crowded wires.
P4 read, at the slow corner with ideal clocks:

::

    core_clk           -0.777      -10.073       34    23465
    fe_clk              1.445        0.000        0      455
    trk_clk             3.407        0.000        0      719
    reg_clk             7.156        0.000        0       75
    asynchronous        1.463        0.000        0     3403
    cells          75866, 770242 um2 (taps apart: 30817)

All 34 misses of P4 ended in the twiddle multiplier of lane 1, whose last
stage held three full adders and a carry network. No timing repair ran after
placement in any of these runs, and none was routed in detail.
