r53: the result port's clear for review DR32, through the whole flow
=====================================================================

Review DR32 found that the result port's synchronous clear came from a
reset synchronizer whose flops clear asynchronously, so that it could reach
the D inputs of ``res_valid`` and the queue pointers at any point of a
cycle. The fix in ``rtl/ace.sv`` takes the core reset through two
``core_clk`` flops without a clear (``sync_bit`` with its reset tied off),
so the clear asserts and releases only on an edge; in ``test_mode`` it
comes from the pin, as every other reset does. The testbench's new rule
(``res_valid`` does not fall without a transfer at the first two edges
after ``core_rst_n`` falls between edges) failed on the former RTL in
Verilator::

    %Error: ace_tb.sv:106: Assertion failed in ace_tb.fail: CHECK FAILED at 365325.963 ns: res_valid cleared at core_clk edge 1 after core_rst_n fell at 365315.000 ns, before two edges had sampled the reset

and passes on the new one, with sign-off's lock, design, bench (18 of 18),
coverage and mutants groups passing (26 of 30 and 19 of 20 caught, the same
survivors), and its gate-level group passing every run on the synthesized
netlist (its item on the final layout could not run without one). Synthesis gives 62,148 cells, 13,117 of them registers (62,413 and
13,117 for the former RTL in the same synthesis), and the equivalence check
proved the synthesized netlist at 1,205 compare points. ``res_valid`` now
falls at the third edge after the reset.

The three runs below took the new netlist through the whole flow of commit
9218360 on 8 threads, each with a fix of the flow that the one before
showed to be needed.

r53: the balance followed an antenna diode
------------------------------------------

The repair stage balanced ``core_clk`` toward 8.473 ns, where r47's
balanced toward 5.067::

    eco: core_clk balanced toward 8.473 ns, 76 changes

and the final report gave setup -5.597 ns on ``core_clk``, -2.973 on
``trk_clk`` and -1.033 on ``reg_clk``, with every ``core_clk`` register
between 7.310 and 8.337 ns. On the final layout every register had at least
3.2 ns of delay cells on its clock path, and the only sink with 0.2 ns was
``ANTENNA_84``, an antenna diode on ``core_clk_tree_1066_clk``::

    diode arrival 8.134933 net core_clk_tree_1066_clk
      core_clk_tree_1066/Y output 8.130760

That net carries the inverted clock. The balance takes the timer's rising
arrival at each load that is not a tree cell, and at a diode on an inverted
net that arrival comes from the falling edge, half a period late. The
registers get the rising edge through one more inverter. ``latest_below``
in ``flow/clock_tree.tcl`` now leaves antenna diodes out.

r53b: diodes left out
---------------------

With that fix the stage balanced toward 5.117 ns and ended its ``func``
rounds at setup +0.091 ns and hold +0.096 ns, with no slew miss. Sign-off's
antenna, electrical and routing groups passed; slack and clocks failed in
``shift``::

    fail setup/shift/ss_100C_1v60: -0.70355 ns (at least 0), fe_data[0] to u_fe_capture.q_capture[0]$_DFF_N_/D; 4 of 30149 endpoints miss, by 2.785 ns in all
    fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2198 ns (at most 1.2), u_sample_fifo.wr_gray[2]$_DFFE_PP0P_/CLK at 3.748, mean 4.968; 2 of 544 port registers over

``fe_data`` is timed in ``shift`` from the mean arrival at the ports with
16 ns of input delay, and the falling-edge capture flops take it half a
``scan_clk`` period (20 ns) later, less 1.2 ns of uncertainty and 0.45 ns
of setup. Their clock came 2.28 ns after ``scan_clk`` through the ``fe_clk``
mux, while the mean had moved to 4.99 ns (4.65 on r47), so the window was
gone. The same window had left only +0.293 ns on r51. The ``fe_clk``
registers behind the mux were the early ones at the port skew item too.

r53c: the capture flops placed in their window
----------------------------------------------

The repair stage's last ``shift`` step now also puts delay cells in front
of the ``fe_clk`` mux's scan input, so that the rising-edge capture flops
come 0.9 ns before the mean of the other registers, the middle of the
window between the falling-edge flops' setup (at most 2.1 ns before the
mean) and the rising-edge flops' hold (at most about 0.2 ns after it). A
first try averaged the falling-edge flops too, whose rising arrival the
timer gives half a period late, and added nothing; the step now measures
the rising-edge flops alone::

    eco: 38 registers behind u_reg_clk_mux.u_cell arrive 1.864 ns before 0.0 ns ahead of the mean of the other 13080
    eco: 3 delay cells of about 2.10 ns in front of u_reg_clk_mux.u_cell/A1
    eco: 4 registers behind u_fe_clk_mux.u_cell arrive 1.394 ns before 0.9 ns ahead of the mean of the other 12950
    eco: 2 delay cells of about 1.50 ns in front of u_fe_clk_mux.u_cell/A1
    eco: shift hold repair after the clock changes, 116 cells added, 635 nets touched, 429 more wires taken up
    eco: shift clock changes leave 0 slew misses
    worst slack max 0.528
    worst slack min 0.120

The flow's final report at ss_100C_1v60 gave ``core_clk`` setup +0.060 ns,
and ``core_clk`` from 4.286 to 5.040 ns (skew 0.754 ns).

Sign-off's structure, equivalence, crossings, antenna, rtl, electrical,
slack, clocks and routing groups on r53c all passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    setup/func/ss_100C_1v60 pass 0.10008 ns
    setup/shift/ss_100C_1v60 pass 0.57422 ns (at least 0), fe_data[0] to u_fe_capture.q_capture[0]$_DFF_N_/D
    hold/func/ff_n40C_1v95 pass 0.11034 ns
    slew/func/tt_025C_1v80 pass 124.26 ps (at most 150), u_regs.u_key_store.gen_key[0].snap[14]$_DFF_PP0_/CLK; 0 of 13118 pins over
    port_skew/shift/ss_100C_1v60/scan_clk pass 0.94098 ns (at most 1.2), u_trk_feedthrough.trk_out[136]$_DFF_P_/CLK at 5.925, mean 4.984; 0 of 544 port registers over

The own clock check on sign-off's extraction gave ``core_clk`` insertion
5.348 ns and skew 0.790 ns (both still over 4.0 and 0.6), ``trk_clk`` skew
0.201 ns and ``fe_clk`` insertion 0.760 ns at the capture flops. The flow
of these runs is committed with the RTL change. Run r55 (record r54 and
r55) took it from a clean checkout of 79e3987 and repeated r53c's flow.
