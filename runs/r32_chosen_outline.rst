r32 to r38: the 3,300 x 2,200 um outline routed, and what sign-off found on it
==============================================================================

r32 is the first full flow on the outline that r31 chose (commit 03ddde1),
with the capture flops placed by script beside the fe pins. Its first global
route stopped::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 154% near (772.8, 1159.2) um
    [INFO GRT-1286] Routing has little room in the area from (0.0, 496.8) to (793.5, 1255.8) um: 1340 nets must cross its edge

That area is the west end of the middle band, where the feedthrough, result
and tag pins all entered beside the banks of lanes 0 and 1. The feedthrough
pins moved to the upper band, so its 144 wires cross the die there, and the
run routed with no router violation. The repair stage ended at setup
+0.136 ns and hold +0.098 ns in ``func`` and hold +0.116 ns in ``shift``.

Sign-off's timing and layout groups on r32 (``signoff run signoff/ace.toml
-D build=r32 --only clocks,electrical,slack,antenna,routing,grid``)::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net70374 on met3 at u_spec1.u_sram/addr0[7] (ratio 957.33, at most 400.00)
    PASS  grid         7 of 7 items passed
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: fe_data[0], fe_data[1], fe_data[2], fe_data[3]
    PASS  slack        42 of 42 items passed
    FAIL  clocks       15 of 19 items passed
            fail port_skew/func/ss_100C_1v60/fe_clk: 1.1853 ns (at most 0.73314), u_fe_capture.q_capture[0]$_DFF_N_/CLK at 0.7208, mean 1.906; 8 of 8 port registers over
            fail slew/func/tt_025C_1v80: 187.64 ps (at most 150), u_regs.qshift[2]$_DFF_PP1_/CLK; 5 of 13118 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.725 ns (at most 1.2), u_regs.u_handshake.reg_ack$_DFF_PP0_/CLK at 2.895, mean 4.62; 43 of 551 port registers over

The clock-tree slew at ss that stayed open on r23 and r26 is gone on the new
outline: no pin is over 0.5 ns. For the misses we tried these fixes:

- Antenna. The router's repair had answered a long met3 wire into an SRAM
  address pin with a load gate, which its own check counts for the whole
  net. Sign-off counts each piece of wire for the gates that it reaches, and
  the met3 piece at the pin reaches only the pin. Diodes alone (r34, r35)
  could not reach the wires beside the macros, where there are no rows, and
  metal bridges first (r36) left spacing faults in the repair stage's
  reroute.
- Port buffers. With the capture flops straight on their pins, sign-off's
  electrical check finds no buffer at the four ``fe_data`` ports. r34 gave
  each pin one ``buf_2`` ahead of its two flops, the same in every lane.
- fe_clk port skew. The capture flops take fe_clk at 0.72 ns through their
  own buffer and inverter, while the FIFO write side's tree brings the mean
  to 1.9 ns. ``fe_data`` is timed against the fe_clk pin, not the mean, so
  the eight flops are now listed in the sign-off configuration as registers
  clocked apart for pin timing, with that reason.
- Clock-pin slew at tt. One ``clkbuf_16`` beside a clock gate of the
  register file drove five registers about 1 mm away. r35 moved such a
  buffer half way to its registers in the repair stage.
- Scan-clock port skew. The register port's registers take scan_clk through
  the reg_clk mux at 2.9 ns against a mean of 4.6 ns, since the core_clk
  tree is later on this outline. r35 put three delay cells on the mux's scan
  branch in place of one.

None of these runs closed. The port buffers changed the placement, and on
that placement the repair stage's first reroute kept 15 to 42 spacing
faults for more than ten minutes in each of r35, r36 and r37 (r37 with the
antenna repair of r32), where r32's whole repair stage took six minutes.
We stopped them. The flow went back to the scripts that built r32, and
r32's misses stand in signoff/pending. The configuration keeps the listing
of the capture flops. Before the port buffers return, the repair stage's
reroutes on that placement need a cause: its first round split 18 clock
nets against r32's 10, and the clones stand where their drivers stand.

r32's final report after the fill also gives -0.001 ns of hold at one
output port (``res_data[46]``, against the mean clock arrival), where the
repair stage's own extraction gave +0.098 ns and sign-off's slack check
passed. It is listed too, so that the routed-layout check in CI names it.

Own checks on r32 with sign-off's parasitics (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r23
     - r32
   * - core_clk insertion
     - 4.0 ns
     - 5.10 ns
     - 5.36 ns
   * - core_clk skew
     - 0.6 ns
     - 1.22 ns
     - 0.89 ns
   * - trk_clk skew
     - 0.6 ns
     - 0.028 ns
     - 0.029 ns
   * - fe_clk insertion at the capture flops
     - 2.0 ns
     - 1.72 ns
     - 0.77 ns

The core_clk tree is the tree builder of r26 run on the new floorplan. It has
not been planned for this outline yet, so its misses stand in
signoff/pending with these figures.

r38 is the CI build of commit 8f1a944 on a clean clone, whose flow is r32's
and reproduced its figures. Sign-off's ``power``, ``ir``, ``lvs``, ``drc``,
``placement`` and ``macros`` groups on it all passed (excerpt in
``r38_signoff_excerpt.txt``): 261 mW on the workload, static drop 0.73%
(13.1 mV) at most, DRC in 4,727 s and LVS clean. A whole sign-off of the new
outline in one run has not been made yet.
