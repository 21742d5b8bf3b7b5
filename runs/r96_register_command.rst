r96 to r102: the layout of the register port's command copy
============================================================

The register port now copies ``reg_we``, ``reg_addr`` and ``reg_wdata``
into ``reg_clk`` flops at the edge at which the request flop rises, and
the core side performs the transfer from that copy (commits 8b3e9dc,
abd4f4c and 8712ee5). Before, a register-port reset that fell while a
request was crossing to ``core_clk`` could let the core side take its
command from the pins after the host had dropped ``reg_req`` and set them
up for another transfer. The extra bench ``ace_reg_cmd_reset_tb`` (commits
bb56e61 and ceaaffe) failed 72 of its 456 rounds on the RTL before the
change and passes all of them after it.

Two forms of the copy were given up before any layout. Behind a clock
gate enabled by ``reg_req & ~req_held`` (8b3e9dc) the copy never loaded in
the top-level bench, which drives ``reg_req`` with a nonblocking
assignment at a ``reg_clk`` edge: in the simulation the request flop takes
it at that edge, while the gate's latch sees the enable only after it
(sign-off's bench group failed in ``fifo_full``, ``period_end`` and
``weak``). With the load condition inside the flops' own block (abd4f4c),
the bench passed, but the mutant flow's reading of the RTL writes it as a
multiplexer in front of plain flops and failed the same way in its run
without a mutant. In 8712ee5 the flops take the pins directly on a gated
``reg_clk`` whose enable, ``reg_req`` low at the last three edges, comes
from three flops without reset.

r96: make signoff on a clean checkout of 8712ee5
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone, 5,188 s. Synthesis
gave 62,274 cells (62,202 on r95); the placed cells take 37.7% of the core
less the macros. The flow's final report gave setup +0.486 ns
(``core_clk``) and hold +0.081 ns, no router violation. Sign-off: SIGNOFF
FAIL, 26 groups passed, failed placement and electrical, open the die-area
goal; setup +0.410 ns, hold +0.077 ns, power 288.0 mW.

* Placement, tap rule: a clock gate copy at (3046.58, 503.20) um lay
  22.08 um from a tap. Its row piece at the east end of a hardened inset
  had its tap put in after the route on the free site nearest the piece's
  middle, which cells filled, so the tap stood at the piece's east end.
* Electrical, slew: 0.556 ns at ``core_clk_delay_2261/A`` against 0.5, on
  the net of ``core_clk_tree_276``, a ``clkinv_16`` on which the balance had
  put eight delay chains, one of them 440 um north of the others. The
  flow's extraction read that net at 0.422 ns, and the repair rounds had
  left it alone as behind a delay cell.
* Own checks: ``core_clk`` insertion 4.598 ns against 4.0 and skew 0.670 ns
  against 0.6 (latest ``u_cipher.u_core.round_key[110]``, earliest
  ``u_regs.u_key_store.gen_key[7].value[59]``); the capture table, the
  feedthrough, the four-state run, the scan shift (13,162 flops in eight
  chains) passed; utilization 37.7% under the 55% start value (listed).
  ``make equiv``: the proof from the RTL to the synthesized netlist passed
  in 27 s, the one from there to the routed netlist found no relation
  between the registers within its 450 s (INCONCLUSIVE).
* Sign-off's mutants check on that tree: 27 of 30 (90.0%) and 19 of 20;
  by the top-level bench alone 25 of 30 (83.3%) and 19 of 20 (95.0%);
  survivors 3, 8 and 22 (the copy's gate held open) and 109.

The ``core_clk`` tree came out with an H-tree of depth 2 below one top
branch, nine stages, and its balance aimed at 3.760 ns (depth 4 and
3.541 ns on r95), with 4,544 delay cells in the final netlist against
2,607 on r94.

Trials on r96's placement (not kept as layouts)
-----------------------------------------------

Each ran in a copy of r96's checkout and build; the placement is r96's,
byte for byte.

* r97, 0e3980f: the H-tree halved down to parts of at most 800 um. It gave
  depth 3 and eleven stages, and the balance aimed at 3.988 ns, later than
  r96's; the inset taps by a cover from each piece's west end found no
  free site within 13 um of the piece's west end at (3046.58, 87.04) and
  stopped the flow. The H-tree rule was taken back (acec351).
* r98: taps fixed in place at the middle of equal shares of each inset-end
  piece in the last ``func`` repair, with the cells under them moved aside
  and their nets routed again (8 taps, 6 cells moved, 17 nets), and a late
  split at 0.36 ns: six nets split, and the flow's ``core_clk`` skew went
  from 0.479 to 0.937 ns. Not judged at sign-off.
* r99, acec351 (the late split by the rounds' rule, 0.42 ns): one net
  split; sign-off's placement group passed, slack passed, and the slew
  item failed at 0.554 ns at ``core_clk_delay_2261/A``.
* r100: the split's new driver half way to its loads: 0.528 ns at the same
  pin.
* r101: that delay cell met half way alone by a ``clkbuf_16``: 0.522 ns at
  the repeater's input, on the long net of the other seven; flow setup
  +0.479 ns, hold +0.085 ns, ``core_clk`` 3.566 to 4.063 ns on the flow's
  extraction.

r102: make signoff on a clean checkout of 0051ca3
-------------------------------------------------

0051ca3 ran the late split and then a pass that met the slowest load of
each tree net over 0.36 ns half way, untried before. It met six loads,
three of them tree cells, which it moved, and the flow's extraction then
read 0.64 to 0.66 ns at ``core_clk_tree_432/A``, ``core_clk_tree_433/A`` and
eight delay cells; the ``shift`` repairs left 15 slew misses in both rounds
and stopped on a call on a missing object in ``scan_branch_delay``, after
480 s. 04ab1c9 goes back to r101's pass, and adeeebc lists the slew item,
``core_clk`` insertion and skew and ``make equiv`` in ``signoff/pending``
with r96's and r101's figures.

r103: make signoff on a clean checkout of adeeebc
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone, 4,709 s. The
layout is r101's: the same synthesis (62,274 cells), placement, tree and
repairs. Sign-off (excerpt in ``r103_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

* Setup +0.406 ns (``u_core_reset.q`` to a key gate copy's enable, ss_100C_1v60),
  hold +0.074 ns (ff_n40C_1v95), in both modes.
* Clocks group: clock-pin slew at tt_025C_1v80 144.4 ps against 150;
  ``scan_clk`` port skew in ``shift`` 0.243 ns against 1.2; ``core_clk`` port
  registers within 0.144 ns of their mean at ss against 0.5.
* Electrical: open on the listed slew item, 0.522 ns at
  ``core_clk_tree_276_repeat_4550/A`` in both modes; capacitance, fanout and
  port buffers passed.
* Placement, the tap rule on every cell: passed (8 taps put in by the last
  ``func`` repair, 6 cells moved aside).
* DRC (236 rules), LVS (374,633 instances, 114,371 nets, 511 ports, no
  open, no short), antennas, routing: passed.
* Power 288.0 mW on the workload at tt_025C_1v80 (277.4 mW on r95); static
  IR drop 0.657% (11.8 mV) on VDD and 0.614% on VSS.
* Bench 11,034 cycles; coverage 99.6% of lines and 99.0% of branches;
  mutants 28 of 30 (93.3%) and 19 of 20 (95%), by the top-level bench
  alone 25 of 30 and 19 of 20; survivors 3, 8 and 109; sign-off's own
  equiv, rtl and gatesim groups passed.

Own checks: ``core_clk`` insertion 4.602 ns and skew 0.714 ns (misses,
listed; latest ``u_cipher.u_core.round_key[110]``); ``trk_clk`` skew 0.025
ns; ``fe_clk`` at the capture flops 0.825 ns at most; capture table within
0.012 ns at ss and 0.004 ns at ff, every slack positive; two stages on each
feedthrough bit; the four-state run; the scan shift through eight chains
(13,162 flops); utilization 37.7% against the 55% start value (miss,
listed) and within the 66% ceiling. ``make equiv``: the proof from the RTL
to the synthesized netlist passed in 28 s, the one to the routed netlist
ended INCONCLUSIVE after 275 s with no relation found between the
registers (listed). ``make signoff`` ended with ``signoff: failed:
own-checks equiv``.

Against release 1.4 (r95): setup +0.066 to +0.406 ns, hold +0.067 to
+0.074 ns, clock-pin slew 142.1 to 144.4 ps, ``scan_clk`` port skew 0.795
to 0.243 ns, ``core_clk`` insertion 3.949 to 4.602 ns and skew 0.501 to
0.714 ns, power 277.4 to 288.0 mW, utilization 37.5 to 37.7%.

After the run, in its checkout: ``make capture-table RUN=r103``, ``make
pin-order RUN=r103``, ``make run-images`` and ``make views``; the pictures
in ``runs/`` show this layout. ``make views`` wrote every view and passed its
9,486 checks: ``ace.gds`` 211,617,142 bytes, ``ace.lef`` 226,883, ``ace.v``
15,912,214, ``ace_power.v`` 48,952,554, Liberty at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 1,108,025, 1,233,570 and 1,274,752, SPEF
149,778,259, 147,384,752 and 145,470,138, and the ``func`` and ``shift``
constraints 217,372 and 250,080. They are views of this layout, not of a
release.

CI (``.ci/run`` with an empty HOME) on a clean clone of adeeebc beside the
locked files, while r103's sign-off ran: exit 0 in 955 s. The early run on
the placement was OPEN only on its listed tap item (6 cells over 15 um);
the function group passed (lock, design, bench, coverage 99.6% and 99.0%,
mutants with survivors 3, 8 and 109); ``make equiv`` failed and passed as
listed; the bad cases of the floorplan, routed-design, capture,
supply-point, pin-order and equivalence checks failed as expected. CI on
a clean clone of 54fd57f, which adds only r103's records and documents,
passed the same way in 922 s.
