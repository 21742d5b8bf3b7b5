r11: scan outputs, chain order and the shift mode on the built trees
====================================================================

Three changes to scan came out of the runs on r09's netlist.

Every ``scan_out`` now leaves through an AND with ``test_mode`` in place of
a buffer, because four chains end on flops without reset and their outputs
were unknown after reset in the functional mode. The floorplan check has a
new item for this, which fails on r08's ``placed.def``::

    FAIL scan_outputs: chain 0 reaches scan_out[0] without an AND with test_mode; ...

The shift mode was timed on the built trees for the first time, with
``constraints/shift.sdc``. Two kinds of miss showed::

    scan_in[5] -> u_fe_capture.q_capture[3]$_DFF_N_/SCD     setup  -0.571 ns (ss_100C_1v60)
    reg_addr[6] -> u_regs.u_handshake.cmd_addr[6]$_DFF_P_/D  hold   -0.210 ns (ff_n40C_1v95), 37 ends

Chain 5 began on the falling-edge capture flops at the south edge, which
take ``scan_in[5]`` from the north pins half a period after the tester's
edge, and the 16 ns tester budget left 1.0 ns for 2.4 mm. The rising-edge
flops of a root now come first. The port and cross-root paths are timed
only in shift, so the flow repairs hold a second time with the shift
constraints (``flow/shift.tcl`` in ``make cts``, margin 0.05 ns). Delaying
the other roots' ``scan_clk`` to the ``core_clk`` tree's arrival was tried
first and dropped: it moved the ``fe_data`` hold into the capture flops, the
repair buffered those lanes, and ``fe_clk`` setup fell from 3.03 to 1.81 ns.

The new order first put a lock-up latch on the join from rising to falling
edge as well. The shift simulation of the netlist (``scan_shift.sh`` on the
tree stage, chain lengths from ``build/ace/scan_chains.txt``) caught it::

    FAIL chain 5: before shift 2701 scan_out is 0, expected 1 from shift 2533
    FAIL chain 5: 2534 of 9965 bits wrong for a length of 167

A latch on each join gives a period and a half twice, one shift too many.
A rising-edge flop now feeds a falling-edge one directly, and only the way
back to a rising edge has a latch. The floorplan check holds the stitching
to this rule, and to no chain ending on a falling edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``scan_out`` after reset, functional mode (four-state simulation)
     - unknown on four chains (r08)
     - 0 or 1 on all (final netlist)
   * - Shift setup, slow corner (ns)
     - -0.571
     - +2.222 after the tree, see r12 for the routed figure
   * - Shift hold, fast corner (ns)
     - -0.210 (37 ends)
     - +0.113 after the tree
   * - Chain 5 in the shift simulation
     - 168 shifts for 167 flops
     - 167

The own checks on the final netlist pass the scan shift of all eight chains
(2,524 to 2,525 flops on ``core_clk``, 167, 38 and 288) and the four-state
run of the control outputs. The shift mode was timed here on placement and
global-route wires only; sign-off's shift timing is in r12 where it ran.
