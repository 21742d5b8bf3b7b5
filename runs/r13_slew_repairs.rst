r13 and r14: the slew misses of r12
====================================

Both runs start from a new placement of the r09 netlist (frozen copy
``head_8680f9d``), since the scan outputs and the repair margin change
before the tree. They ran beside the main build (``VARIANT=r13`` and
``r14``, in ``build/flow/r13`` and ``build/flow/r14``) while sign-off read
r12, and were timed by the flow's own reports only.

r13 made four changes against r12's misses: ``test_mode`` is rebuilt as a
tree of its own after the clock trees, like the core reset (46 loads, 23
of them behind an inverter, in place of 45 cells of placement's repair);
each ``scan_out`` leaves its AND gate through a ``buf_2``; the repairs keep
a fifth of the slew limit (``SLEW_MARGIN`` = 20); and the ``core_clk`` trunk
buffer stood halfway down the column, so that it drove half the wire.

r14 then moved the trunk buffer back beside the mux and added a hub buffer
where the branches part, raised ``SLEW_MARGIN`` to 35, placed the
``reg_clk`` mux among its registers in band B, and ended any chain of delay
cells in front of a leaf with a ``clkbuf_4``.

::

    r13  core_clk tree_1802/A, u_core_clk_mux.u_cell/X   0.56, 0.55 ns   (limit 0.5)
         rebuffer7593/A                                  0.61 ns
    r14  u_reg_clk_mux.u_cell/A0, reg_clk                1.00 ns
         rebuffer50238/A                                 0.54 ns

.. list-table::
   :header-rows: 1

   * - Routed, the flow's extraction
     - r12
     - r13
     - r14
   * - ``core_clk`` setup WNS, ss (ns)
     - +0.309
     - +0.335
     - +0.425
   * - Hold WNS, ff (ns)
     - +0.112
     - +0.063
     - +0.098
   * - ``core_clk`` arrival, ss (ns)
     - 3.691 to 4.316
     - 4.007 to 4.663
     - 3.750 to 4.503
   * - ``core_clk`` skew, ss (ns)
     - 0.625
     - 0.656
     - 0.753
   * - Worst slew over 0.5 ns
     - 0.62 trunk, 0.65 data (flow); 0.77 ``test_mode`` (sign-off)
     - 0.56 mux and trunk, 0.61 data
     - 1.00 ``reg_clk`` pin to mux, 0.54 data
   * - Router violations
     - 0
     - 0
     - 0

Halfway down the column the trunk buffer left the mux itself a slow edge
and added 0.35 ns of insertion, so r14 went back to the mux. With the hub
the trunk's edge kept under the limit. Moving the ``reg_clk`` mux left the
pin driving 1.4 mm of wire into it, so r15 gives that wire repeaters as
for ``scan_clk``. A finer balancing tolerance and a third pass on
global-route wires (r13 and r14) left more skew after extraction than
r12's two passes, so r15 goes back to those.
