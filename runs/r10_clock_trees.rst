r10: clock trees of our own for core_clk and reg_clk
===================================================

The plan asks ``core_clk`` to reach every register and SRAM within 4.0 ns
at ss_100C_1v60 with at most 0.6 ns of skew. We first built the trees with
the router's tree builder on r09's placement, in a session of its own at
the slow corner on wires estimated from the max calibre rules, and read
the late arrival at every rising-edge register and SRAM clock pin.

::

    [INFO CTS-0934] ... the tree keeps to the families of sky130_fd_sc_hd__buf_1 ...
    [INFO CTS-0100]  Leaf buffers 1291
    [INFO CTS-0102]  Path depth 14 - 16
    [INFO CTS-0901]  Latency 4775.0 - 4934.7 ps, skew 159.7 ps ...

The builder splits the upper levels in twos, so a path from the pin passes
14 to 16 cells at 0.3 to 0.4 ns each. It also copied the ``core_clk`` mux
and spent 1.2 ns bringing the clock from the north pin to the copy. A list
of clock buffers, the mux beside the pin or larger clusters did not make
the tree shallower, and a trunk of our own was buffered again.

So ``flow/clock_tree.tcl`` builds the ``core_clk`` and ``reg_clk`` trees
itself, from the registers up. Leaves are ``clkinv_8`` on at most 16
registers and 0.10 pF, branches ``clkinv_16`` on at most 6 loads and
0.35 pF, each split across its longer side. A clock gate counts as two
inverter stages over its own tree, and a ``clkbuf_16`` beside it (or an
inverter, where the tree below is odd) drives that tree, since the gate
itself took 1.44 ns into 0.39 pF. Lower loads are gathered again until
every register is the same number of stages below the root, and the root
height is even. A ``clkbuf_16`` beside the mux at the north pin drives the
trunk down the column to where the five top branches part, about (2027,
1167) um. Delay cells (``clkdlybuf4s50``, ``s25``, ``s18``, ``clkbuf_2``) in
front of early branches, and light leaves one size down, then balance the
tree toward its latest register, in three passes on placement wires and
two more on global-route wires before the flow's global route.

.. list-table::
   :header-rows: 1

   * - Try on the r09 placement (slow corner, placement wires)
     - ``core_clk`` arrival (ns)
     - Skew (ns)
   * - tree builder, mux where placed
     - 5.00 to 5.25
     - 0.25
   * - tree builder, clock buffers, mux at the pin
     - 4.98 to 5.16
     - 0.18
   * - own buffer tree, gates driving their trees
     - 3.23 to 6.11
     - 2.88
   * - own inverter tree with load limits, before balancing
     - 3.17 to 4.69
     - 1.53
   * - the same, balanced
     - 3.76 to 4.26
     - 0.50
   * - odd trees below gates allowed, balanced (kept)
     - 3.68 to 4.20
     - 0.52

The builder still makes the ``fe_clk`` and ``trk_clk`` trees, which have no
gated branches, from their muxes at the south and west pins. It runs after
the flow copies clock inverters out to their loads, so our two trees are
built after it, in the hook that follows the builder.

The first tree on the flow's netlist then showed a recovery miss of
-0.231 ns at two lane 2 bank enables: placement's repair had grown the core
reset into a chain 34 buffers deep (8.7 ns). Nets that reach more than
1,000 loads through buffers are now rebuilt as a tree of the same kind
(3,555 loads, 6 stages in place of 463 buffers), and recovery went to
+2.7 ns.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, flow of r12
     - First arrival (ns)
     - Last arrival (ns)
     - Skew (ns)
   * - after the tree, placement wires
     - 3.472
     - 3.997
     - 0.525
   * - after global route, global-route wires
     - 3.688
     - 4.195
     - 0.507
   * - routed, the flow's extraction (max RC)
     - 3.691
     - 4.316
     - 0.625
   * - routed, the own check with ``ESTIMATE=1``
     - 3.966
     - 4.798
     - 0.832

These figures are late arrivals at rising-edge registers with the 5% OCV
derate. The two estimates of the routed tree differ by half a nanosecond:
the own check estimates ``final.def`` with the platform's layer values, the
flow reads its extraction from the calibre rules. Neither is sign-off's
extraction, so whether the tree meets 4.0 ns and 0.6 ns is open (see r12).
The ``reg_clk`` tree ends within 0.035 ns and ``trk_clk`` within 0.030 ns.

What failed or went unchecked: the insertion target, on every estimate
after routing; a tree balanced on extracted wires (it is balanced on
global-route wires, and a change after detailed routing would need an
ECO); the clock-pin slew at the typical corner, which only sign-off reads.
