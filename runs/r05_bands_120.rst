r05: bands of 120 um, which do not route
========================================

Bands A, B and C of 120 um give a core of 3,399 x 2,268 um. The placement
missed the clock, and its global route stopped for congestion.

::

    core_clk           -0.733      -19.360       81    28311
    [WARNING GRT-9042] The design is not likely to route: global_route stops for congestion
    on this placement. The tightest area, (1200.6, 1048.8) (1228.2, 1076.4) um, asks for 204% ...
    4% of the die asks for over 100%, and what passes 115% adds up to 5740 tracks,
    888 gcell edges lack tracks.

The tightest place is at the port 1 pins of ``u_spec1``, which face band B
together with lane 1's read port. The 81 misses end in lane 1's
``u_twiddle_mul`` sums and carries and in lane 2's inverse butterfly. The
worst path starts at ``gen_lane[1].u_lane.doppler``, passes the operand
select and the radix-4 Booth recoding and three full adders, and arrives at
``ii_sum_q[21]`` 0.73 ns late.

We used this placement to try ORFS's setup repair after detailed placement
(``place_repair_timing``). It took the worst slack from -0.712 to +0.563 ns
in its own estimate, by sizing 36,637 cells and exchanging buffers (6,476
removed, 5,041 inserted), and rebuilt 2,531 small cones of logic. The
repaired placement stayed congested (206%, again at the edge of band B), so the repair
cannot make up for bands that are too low.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r05 after the repair
   * - ``core_clk`` WNS (ns)
     - -0.733
     - +0.563 (repair's estimate)
   * - Global route
     - stops, 204%
     - stops, 206%

Bands of 120 um are therefore under the least floorplan.
