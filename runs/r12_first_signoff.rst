r12: first whole sign-off, on the routed layout
================================================

The flow of r09 to r11 routed the three-lane design with our own clock
trees: no overflow, 0 router violations, 0 antenna violations, GDS merged.
Its synthesis read the RTL of commit 8680f9d, so the layout lacks three
later RTL changes (the snapshot-number reset, no detection on a sum of
zero, and the chip store written word by word). The whole sign-off ran on
a copy of the checkout with that layout, at the commit of the fifo_full
bench run, with 6 cores.

::

    PASS  size         2 of 2 items passed        note: 62068 of the 164000 cells planned
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    (pass) structure, crossings, equiv, antenna, grid, placement, parasitics, slack,
           corners, power, sdc, constrained: every item but the stale pending row
    OPEN  gatesim      0 of 22 items passed   ... reset value (0x00f) read 0x06980000
    OPEN  rtl          5 of 6 items passed    118 of 13087 registers' next states differ
    OPEN  electrical   16 of 19 items passed  slew: 54 pins over; worst 0.7686 ns (at most 0.5)
    OPEN  clocks       16 of 19 items passed  slew/tt 174.02 ps (at most 150); port_skew/shift 1.5267 ns
    OPEN  exceptions   2 of 3 items passed    2 of 19 exceptions match no path in any mode

Setup passes at every corner and mode and hold at the fast one, with
extracted parasitics. The flow's own final report agrees: core_clk +0.309
ns, fe_clk +1.492, trk_clk +2.868, reg_clk +5.993 at ss_100C_1v60, hold
+0.112 ns at ff_n40C_1v95. The capture table (``capture_table.rst``) has
every lane and edge inside its window at both corners.

Diagnosis of the misses:

* gatesim and rtl fail because the layout is older than the RTL. The
  netlist's snapshot numbers have no reset, so TAG_HI reads a random
  number after reset and the bench stops. The next run rebuilds the layout
  from the current RTL.
* The 54 slew misses sit on the core reset's test-mode mux and the
  buffers after it, a net of several thousand loads that the repair left
  over the 0.5 ns limit. The reset needs a buffer tree of its own.
* Two u_pp1 read-data flops see 174 ps of clock slew at tt, and in shift
  the register port and result port registers spread 1.53 ns around the
  mean scan_clk arrival, since scan_clk is not balanced to the four clock
  muxes.
* The two func-mode scan-pin bounds match no path in the final netlist.
* core_clk insertion reaches 4.32 ns against 4.0, and skew 0.625 ns
  against 0.6 (flow report); the tree is 14 stages deep across a
  3,602 um die.

The mutant check of this run agreed with the earlier one (open, the same
survivors). Not reported when this record was written: routing, ir, drc
and lvs, which were still running. They stay listed as pending.
