r04: bands of 195 um
====================

The same netlist as r03 on bands A, B and C of 195 um, the heights that P3
used at two lanes. The core grows to 3,737 x 2,492 um (9.31 mm2).

::

    core_clk           -0.384       -0.597        4    28311
    [INFO GRT-9041] The design will route. A first detailed routing leaves 957 violations
    among 97656 nets ... asks for 123% ... what passes 115% adds up to 243 tracks.

Routing came out far easier than in r03, but setup was worse. The four
misses end in ``gen_lane[1].u_lane.twiddle_q``, ``gen_lane[0].u_lane.twiddle_q``
and one of lane 1's multiplier sums, so the taller bands only stretched the
lanes' wires. Slack before repair swings by half a nanosecond between
placements (compare r03 and r05), so we read no trend from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (150 um)
     - r04 (195 um)
   * - Core (mm2)
     - 8.33
     - 9.31
   * - ``core_clk`` WNS (ns)
     - +0.074
     - -0.384
   * - Expected first-route violations
     - 2,835
     - 957
