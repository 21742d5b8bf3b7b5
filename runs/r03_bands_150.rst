r03: three lanes on bands of 150 um
===================================

This is the first placement of the three-lane netlist (63,167 cells, 14
macros) on the four-row floorplan. Bands A, B and C were 150 um, the north
band 120 and the south band 90, which the 3:2 rule turns into a core of
3,534 x 2,358 um with a column of 1,038 um beside rows 1 and 2. Placement ran
without the later setup repair.

::

    core_clk            0.074        0.000        0    28311
    cells          94298, 958474 um2 (taps apart: 63913)
    utilization    19.6 % of the core less macros
    [INFO GRT-9041] The design will route. A first detailed routing leaves 2835 violations
    among 98617 nets ... The tightest area ... asks for 128% ... what passes 115% adds up to 709 tracks.

Every clock met. The crowded places of the global route lie in band B,
between x = 994 and 1,160 um, where lane 1's banks and the spectrum face each
other with port 1 and lane 1's twiddle table sits, and at the feedthrough
pins of the north band on both edges (about 80 nets each). The density
picture showed the lanes in their bands and along the west side of the
column, and the east slot beside row 3 nearly empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (r02, P4)
     - r03
   * - Core (um)
     - 2,820 x 1,880
     - 3,534 x 2,358
   * - ``core_clk`` WNS (ns)
     - -0.777
     - +0.074
   * - Placed cells (mm2)
     - 0.770
     - 0.958

The band heights were not settled by this run alone: r04 and r05 tried 195
and 120 um.
