r06: bands of 150 um with the setup repair
==========================================

The flow was given ORFS's setup repair after detailed placement, followed by
legalization with the ``conb_1`` padding, and rerun on r03's floorplan. The
netlist and floorplan were those of r03, so the placement before repair
differed from r03 only in the thread count.

::

    repair_timing -repair_tns 100
            0 |  ...  |    0.097 |        0.0 |      0 | ...
        final |  ...  |    0.660 |        0.0 |      0 | ...
    [INFO RSZ-9903] Rebuilt 5267 cones of logic ...
    core_clk            0.530        0.000        0    28311
    [INFO GRT-9041] The design will route. A first detailed routing leaves 4050 violations
    among 98346 nets ... asks for 131% ... what passes 115% adds up to 825 tracks.

The repair sized 47,861 cells, for no area, and gave half a nanosecond of
margin. It also raised the local density in band B, where the expected
violations rose from 2,835 to 4,050. The floorplan check then failed on
scan: the repair had put inverter pairs on the scan inputs and the
``scan_en`` tree, which the check did not follow. The check now follows
inverters and fails an enable that ``scan_en`` reaches inverted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - ``core_clk`` WNS (ns)
     - +0.097 (repair's estimate)
     - +0.530
   * - Expected first-route violations
     - 2,835 (r03)
     - 4,050
