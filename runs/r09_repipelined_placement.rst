r09: placement of the four-stage lane multiplier
================================================

r09 runs r08's floorplan and flow on a netlist of the RTL with the lane
multiplier in four stages. Synthesis read a frozen copy of ``rtl/`` taken at
commit 8680f9d, with the sequencer, snapshot and carrier files as they then
stood in the working tree (``build/flowrtl/head_8680f9d``, checksums in
``MD5SUMS`` there). It gave 63,170 cells, three more than r08, and
``make core-size`` left the core at 3,601.80 x 2,401.76 um.

::

    repair_timing -repair_tns 100
            0 |  ...  |   -0.965 |      -25.6 |     91 | gen_lane\[0\].u_lane.u_butterfly.u_doppler_mul.im_high_q\[15\]$_DFF_P_/D
        final |  ...  |    0.147 |        0.0 |      0 | ...
    core_clk            0.047        0.000        0    29121

The new stages did not bring the margin that was hoped for. Before repair 91
ends missed ``core_clk`` by up to 0.965 ns (r08: 8 ends, -0.208 ns), now in
the Doppler multiplier of every lane: the sum registers of the butterfly
(``u_forward.sum``) and the lane's spectrum registers now feed the Booth
recoding straight, and the first stage still holds the operand select, the
recoding and three full adders (1.0 to 1.1 ns each at ss_100C_1v60). The
repair met them by sizing 35,273 cells and inserting 5,027 buffers, so the
placement closes at +0.047 ns on estimated wires with ideal clocks, where
r08 had +0.398.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Cells after synthesis
     - 63,167
     - 63,170
   * - ``core_clk`` WNS before repair (ns)
     - -0.208 (8 ends)
     - -0.965 (91 ends)
   * - ``core_clk`` WNS after repair (ns)
     - +0.398
     - +0.047
   * - Placed cells, area
     - 92,106, 0.948 mm2
     - 93,030, 0.956 mm2

The clock trees, routing and the figures after them are in r10 to r12. A
shorter first multiplier stage would need an RTL change, which this run
does not make.
