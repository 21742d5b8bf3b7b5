r12: first route to GDS
=======================

r12 takes r09's netlist (frozen copy ``head_8680f9d``) with the trees of
r10 and the scan order of r11 through global and detailed routing, fill
and GDS on 8 threads, and was timed by a sign-off run of its own on the
routed layout (``--only slack,clocks,electrical,parasitics,routing,antenna,
placement``).

Global route
------------

The first global route kept back 45%, 35%, 10% and 10% of the tracks of
met1 to met4, and 14,340 gcell edges exceeded what that left, 10,694 of
them on met1 at the pin faces of the SRAMs, though every layer was under a
quarter used::

    [INFO GRT-9010] 7431 gcell edges exceed the adjusted capacity by 14340 tracks; all have free tracks.
    met1            838305        213572           25.48%             9 /  0 / 10694

We routed the tree-stage database with a few shares, reading the total over
capacity, and took no share at all. The flow's repairs after the global
route then reroute nets incrementally, and that left 127 edges over,
which the flow did not report until the stored route was checked again, so
a whole global route now follows the antenna diodes.

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4 kept back
     - Tracks over capacity
   * - 0.45, 0.35, 0.10, 0.10
     - 14,340
   * - 0.25, 0.25, 0.10, 0.10
     - 4,092
   * - 0.20 on each
     - 5,075
   * - 0.10, 0.10, 0, 0
     - 364
   * - 0.05, 0.05, 0, 0
     - 116
   * - 0, 0.05, 0, 0, after the repairs and diodes
     - 2
   * - none, after the repairs, diodes and a whole route (kept)
     - 0

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 12026.     (first pass)
    [INFO DRT-0199]   Number of violations = 249.       (fifth pass)
    [INFO GRT-0012] Found 752 antenna violations.
    [INFO GRT-0015] Inserted 73 diodes.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 82 s and ended with no violation and no antenna
violation. Global-route antenna repair had added 105 diodes. The metal
fill covers met1 to met5 (1,260,973 shapes in the DEF) and lies on
datatype 28 of each metal's mask layer in ``build/ace/final.gds``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (flow reports)
     - ``core_clk`` setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - ``core_clk`` arrival, ss (ns)
   * - tree and repair, placement wires
     - +0.250
     - +0.113
     - 3.472 to 3.997
   * - global route and repair
     - +0.247
     - +0.135
     - 3.688 to 4.195
   * - routed, the flow's extraction (max RC at both corners)
     - +0.309
     - +0.112
     - 3.691 to 4.316

Every clock met setup and hold at every stage, ``fe_clk`` by 1.49 ns,
``trk_clk`` by 2.87 ns and ``reg_clk`` by 5.99 ns after routing. Sign-off
on its own extraction::

    setup_slack_func_ss_100C_1v60_ns 0.284346     hold_slack_func_ff_n40C_1v95_ns 0.104776
    setup_slack_shift_ss_100C_1v60_ns 1.852911    hold_slack_shift_ff_n40C_1v95_ns 0.034279
    router_violations 0                           wire_length_um 5406470

    OPEN  electrical   16 of 19 items passed
        fail slew/func/ss_100C_1v60: 54 pins over; worst rebuffer2272/A 0.7686 ns (at most 0.5), _072258_/S ...
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    OPEN  clocks       16 of 19 items passed
        fail slew/func/tt_025C_1v80: 174.02 ps (at most 150), u_pp1.rdata0[4]$_DFFE_PP_/CLK; 2 of 13118 pins over
        fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5267 ns (at most 1.2), u_regs.u_handshake.reg_ack$_DFF_PP0_/CLK ...

Slack, parasitics, routing, antenna and placement passed but for their
pending rows, which now have nothing left to hold. The own clock check on
sign-off's extraction gave a ``core_clk`` insertion of 4.473 ns and a skew
of 0.675 ns against 4.0 and 0.6, ``fe_clk`` at most 1.867 ns at the capture
flops, and the capture table passed with offsets within 0.230 ns.

Cause and fix
-------------

The slew misses lie on ``test_mode``, which the flow's repairs leave alone
since it is held constant by case analysis, on the ``core_clk`` trunk, which
drove the wire down the column and five branches (0.62 ns at the branches),
and on data nets that extraction made up to 10% slower than the estimate.
``scan_out[7]`` left its AND gate straight for the pin. The ``reg_clk`` mux
at the east pin put the register port's flops 1.5 ns after the mean in the
shift mode, since the port's logic stands in band B by the column. Two
clock pins had 174 ps at the typical corner behind a delay cell in front of
their leaf. r13 and r14 address each of these.

Runs: synthesis 13 s, floorplan 8 s, placement 72 s and its repair 26 s,
tree 60 s and shift repair 7 s, global route 93 s, detailed route 82 s,
fill and final report 24 s, GDS 46 s, with at most 1.9 GB. The sign-off
run took 38 minutes and 14 GB.
