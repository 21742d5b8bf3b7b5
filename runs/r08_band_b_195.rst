r08: band B of 195 um, the floorplan of the flow
================================================

Band B carries more than bands A and C: lane 1's banks and the spectrum both
face it with port 1, and the spectrum's port 1 also feeds lane 2 round row 2.
Every crowded place of r03, r05, r06 and r07 lay there, so r08 raises band B
alone to 195 um and keeps A and C at 150. The core becomes 3,601.80 x
2,401.76 um (die 3,622.04 x 2,423.52), 68 um wider than r03's. The netlist is
the same 63,167 cells, synthesized from the RTL of the commit that set
``LANES`` = 3.

::

    core_clk            0.398        0.000        0    28311
    fe_clk              1.633        0.000        0      455
    trk_clk             2.921        0.000        0      719
    reg_clk             8.122        0.000        0       75
    asynchronous        1.014        0.000        0     3573
    cells          92106, 948416 um2 (taps apart: 67894)
    [INFO GRT-9041] The design will route. A first detailed routing leaves 1543 violations
    among 96425 nets ... The tightest area, (883.2, 1200.6) (910.8, 1228.2) um, asks for 120% ...
    3% of the die asks for over 100%, and what passes 115% adds up to 217 tracks.

Before the repair, eight ends missed ``core_clk`` (worst -0.208 ns, total
-0.736 ns), all in ``gen_lane[1].u_lane.u_butterfly.u_twiddle_mul``: the sum
and carry registers ``ri_sum_q[14]``, ``ri_sum_q[16]``, ``ri_carry_q[12]``,
``ri_sum_q[20]``, ``rr_sum_q[14]``, ``ir_sum_q[16]``, ``rr_sum_q[15]`` and
``ri_sum_q[15]``. Each path starts at ``gen_lane[1].u_lane.doppler`` and
holds 12 to 15 logic cells: the operand select of the twiddle multiplier
(``nand2``, ``inv_4`` with a fanout of 9, ``a22o``), the radix-4 Booth
recoding (``nand2``, ``o21a``, ``inv_4`` with a fanout of 12, ``a22oi``,
``xor2``) and four full adders of the carry-save tree (``fa_1``, 0.9 to
1.1 ns each), so this first multiplier stage needs 9.2 ns of the 8.98 ns
that the register's setup and the uncertainty leave. The setup repair
(r06) met them by sizing 35,238 cells and exchanging 7,007 buffers for
5,698, at no area. It rebuilt no logic this time.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (bands 150, 150, 150)
     - r08 (150, 195, 150)
   * - Core (um)
     - 3,534.18 x 2,358.24
     - 3,601.80 x 2,401.76
   * - ``core_clk`` WNS before repair (ns)
     - +0.097 (repair's estimate)
     - -0.208
   * - ``core_clk`` WNS after repair (ns)
     - +0.530
     - +0.398
   * - Expected first-route violations
     - 4,050
     - 1,543
   * - Tracks over 115%
     - 825
     - 217
   * - Tightest spot
     - 131%
     - 120%

The floorplan check passes every item on this placement, and the early
sign-off run passes lock, exceptions, constrained, sdc and the tap rule. The
crowded places left are the west end of band B (883 to 990 um), the mouth of
band A at the column (x = 1,436 to 1,485 um), where the wires round row 2
arrive, and the feedthrough pins at both ends of the north band. The
``scan_en`` tree is 32 nets deep after the repairs, since they buffered its
longest branches as a chain of inverters.

Not checked here: hold (the clock tree is not built), the clock tree itself,
detailed routing and its violations, IR drop, and any placement with the
lane RTL that is being re-pipelined.

Pictures
--------

``r08_placed.png``, ``r08_density.png`` and ``r08_congestion.png`` are
reduced copies of the flow's pictures of this placement. Against the review
rows they show:

* DR4: the 25 um insets and the 60 um pair channels hold no cells and stay
  cool in the congestion map, so the outer macros' west-edge pins are
  reachable.
* DR8: the cipher and code builder sit in the central column beside the
  keystream, where the S-boxes make the only dense spots of the east half.
  Band A east and the east row 3 slot hold almost nothing, since the
  register port moved into the column. No region runs above the placement
  density.
* DR9: no chunk wiring enters the north band. The north band is busy only
  with the feedthrough, warmest at its pin ends.
* DR10: the channels beside the 512 x 32 macros stay cool, so the two
  ``addr1`` bits routed round each macro cost little.
* DR29: the row 2 pair gap is cool, and the wires round row 2 show as a
  moderate spot at band A's mouth on the column.

Most of the die is empty, which is the utilization miss of DR18 seen from
above: the west field's four macro rows set the height, and the 3:2 ratio
then sets a width that the cells do not need.
