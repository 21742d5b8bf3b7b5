r18: repairs on extracted wires after detailed routing
=====================================================

r17 left 82 pins over the 0.5 ns slew limit, two shift-mode hold misses
and a ``core_clk`` tree two stages deeper than r12's. r18 runs the current
RTL (rtl/ as at commit a81f7d4, unchanged since) through the committed
flow with three changes:

* a repair stage on the routed database (``flow/eco.tcl``). It extracts the
  layout with the kit's maximum rules for the slow corner and its minimum
  rules for the fast one, repairs slew and capacitance with ``test_mode``
  lifted (the scan outputs and the ``test_mode`` tree are constant under
  its case analysis, so no earlier repair sees them), repairs hold in the
  func mode, and routes again what it touched. It runs twice in func, then
  once for hold in the shift mode.
* the clock tree's leaves keep a pair of registers together up to 300 um
  apart instead of parting every pair, no leaf is downsized, and a branch
  drives at most 0.32 pF.
* a 0.95 ns delay cell on the ``scan_clk`` branch of the register port's
  mux, since the port's short tree put its registers 1.30 ns ahead of the
  mean arrival in the shift mode.

On r17's routed database the repair stage took the slew misses from 73 to
10 in one round, 6 in two and 8 in three, since each round's buffers sit on
the straight line between pins and the router detours some of their wires
round the SRAMs' pin faces (a 2.2 ns edge after the first round). Two rounds
are kept. On r18 itself::

    eco: func round 1, 136 cells added, 899 nets touched, 605 more wires taken up
    eco: func round 1 leaves 5 slew misses
    eco: func round 2, 9 cells added, 218 nets touched, 200 more wires taken up
    eco: func round 2 leaves 3 slew misses
    eco: shift round 1, 185 cells added, 1090 nets touched, 741 more wires taken up

The global route ended with no gcell edge over its tracks, and every
detailed route, the repair stage's included, with no violation.

.. list-table::
   :header-rows: 1

   * - Sign-off's timing checks (own extraction)
     - r17
     - r18
   * - Setup and hold, both modes, three corners
     - shift hold -0.015 ns on 2 endpoints
     - all 42 items pass (setup +0.437 ns, hold +0.078 ns)
   * - Slew over 0.5 ns at ss_100C_1v60
     - 82 pins, worst 1.87 ns
     - 13 pins, all on the ``core_clk`` tree, worst 0.56 ns
   * - Clock-pin slew at tt_025C_1v80
     - 207 ps on 12 pins
     - 202 ps on 7 pins (``u_spec0`` read-data flops)
   * - Shift-mode port skew of ``scan_clk``
     - 1.30 ns
     - within 1.2 ns
   * - Antenna, placement, parasitics
     - pass
     - pass

The own clock check on the same extraction::

    core_clk: 12648 sinks (24 SRAM clock pins), late latency 4.029 to 4.898 ns, early from 3.642 ns
    FAIL core_clk insertion 4.898 ns, target 4.0 ns
    FAIL core_clk skew 0.869 ns, target 0.6 ns
    PASS trk_clk skew 0.034 ns, target 0.6 ns
    PASS fe_clk insertion 1.705 ns at u_fe_capture.q_capture[2]$_DFF_N_/CLK, target 2.0 ns

Keeping pairs together did not make the tree shallower: it is still ten
inverter stages, because the height is set by the gated branches (a clock
gate and the buffer beside it count four) and every other register is
padded to it. The latest register sits behind a leaf that drives three
read-data flops strung along ``u_spec0``'s output pins (0.16 pF, 202 ps at
the typical corner). The slow clock pins come from leaves like it, and the
slow tree nets from branch inverters whose routed wires are longer than the
tree builder's estimate. Run r19 gives such leaves the stronger inverter in
the repair stage.

Utilization after routing is 19.5% of the core less the macros (1,013,545
um2 of cells in 5,204,955 um2).
