r104 to r112: the core_clk tree and the proof of the routed netlist
===================================================================

After r103 three items of the command copy's layout were open: ``make
equiv`` found no relation between the registers of the synthesized and the
routed netlist, the ``core_clk`` insertion and skew missed their targets
(4.602 and 0.714 ns on sign-off's extraction), and one tree pin missed the
slew limit (0.522 ns). These runs found a cause for each and changed the
flow (commits 01218ba, fd457fd, 58566c1 and 28c6201). The RTL, the
constraints and the synthesis are those of r103.

Unless said otherwise, the tree figures below come from ``make
clock-tree-report`` on the router's extraction of each final layout with the
kit's maximum rules and per-cut via resistances (mcon 9.3, via 4.5, via2 and
via3 3.41, via4 0.38 ohm), at ss_100C_1v60. On r103 that extraction read
the tree 0.22 ns earlier than sign-off's (4.386 against 4.602 ns), since
sign-off's finds about 10% more capacitance on the upper tree nets
(0.214 against 0.194 pF on the trunk's net), most of it coupling.

The proof of the routed netlist
-------------------------------

The layout proof ran on netlists written from r103's placement and routed
databases, with the job of ``make equiv``. The placed netlist gave no
relation either (610 s), so the cause came before the clock tree. With
every gate copy joined back into its gate the proof passed in 7 s, and
with only the seven copies of ``u_regs.u_handshake.u_gate_load`` joined
back, in 52 s on the placed netlist and in 47 s on the routed one. That gate
is new in the command copy: its enable comes from the three flops of
``req_history``, which have no reset, and it clocks the 43 flops of the
held command. Other jobs did not help: 16 reset rounds, a search of moved
registers, registers paired one to one with copied gates allowed (the
lock-up latch and the copies stay without partner), and a mode with
coupled power-up states ended without a relation or were refused.

The flow now leaves that gate whole (fd457fd); ``reg_clk``'s small tree
takes its registers. On r106, the first layout with the change, ``make
equiv`` passed both proofs in 96 s (28 s to the synthesized netlist, 45 s
from there to the routed one).

The depth of the H-tree
-----------------------

A rerun of r103's tree with a count of branches at each level showed why
its H-tree had depth 2 where earlier layouts had 4: at level 4 the build had
47 branches of one height and one gate copy two levels higher, and it stops
only where every branch has one height::

    clock_tree: level 4: 47 at this height, 1 others
    clock_tree:   other height 6 at 1066.468 1549.216: u_regs.u_key_store.gen_key\[11\].u_gate_key.u_cell_copy10 sky130_fd_sc_hd__sdlclkp_4

That copy drives three registers within 65 um, but the box of their clock
pins reaches a few um into the corner of ``u_pp0.u_sram``, so the leaf rule
(a leaf's registers stay on one side of every macro) split them and built
two levels below the copy. The build went on to level 6 and 12 branches, and
the H-tree over them had depth 2 with long cross-macro wires.

* r104: the macro test with a 20 um margin. The H-tree had depth 4 again
  (43 branches at level 4) and the balance before routing aimed at
  3.683 ns against 3.760, but the same test also moved some gate copies and
  so the placement. The ``shift`` repairs stopped in ``scan_branch_delay``
  on an ``inv_1`` that the antenna repair had hung on a tree net with no
  output net, as r102 had; the walk now skips such cells (01218ba). Routed,
  the latest register came at 4.594 ns behind a far-load repeater
  (``core_clk_tree_222_repeat_6698``, a stage of 0.594 ns) and the spread was
  0.761 ns. Not kept.
* r105: every level of the bottom-up build kept to one side of every
  macro. Branches rose to 237, 88 and 45 at levels 3 to 5, the tree had
  eleven stages below the trunk, and the latest register came at 4.412 ns
  (spread 0.624). Not kept.

Layouts with the gate whole
---------------------------

With the gate of the command copy whole the placement changed (65 of
2,435 gates copied into 2,369 copies), and each run below kept it byte for
byte: the tree's own changes are after placement.

* r106 (fd457fd and 01218ba on r103's tree): H-tree depth 2 again, the
  balance on placement wires aimed at 3.906 ns, the one on routed wires at
  4.984, and the latest register came at 5.065 ns (spread 0.727). On its
  path a node above the lane banks at (1131, 1352) took its input from one
  below them at (1117, 922); the wire went round the lane-1 bank macro over
  1,796 um (748 um between the pins, 0.35 pF, 2.1 kOhm), and input wire and
  stage took 0.92 ns.
* r107 (58566c1): H-tree nodes move off the macros and to a column from
  which their wires pass between them. The balance before routing aimed at
  3.753 ns and the first on routed wires at 4.013. The trim before the
  routed balance then took 330 whole chains (715 cells) out, which put
  their loads back onto the tree nets, and the new latest was 4.177 ns. Final:
  latest 4.247 ns, spread 0.538 ns.
* r108: chains shortened by their excess instead, from the end by one
  smaller delay cell at a time (107 chains), with the head kept. Latest
  4.133 ns, spread 0.457 ns. The latest registers
  (``u_cipher.u_core.round_key[110]``) sat behind a chain of one
  ``clkbuf_2``, their gate copy and a leaf buffer that the leaf moves had
  added after the balance.
* r109: the leaf moves before the trim and the balance. The trim shortened
  17 chains, and the routed balance aimed at 4.132 ns. Latest 4.175 ns,
  spread 0.410 ns.
* r110 (28c6201): a head comes out too where its loads are light (up to
  0.01 pF, a gate copy's clock pin). Latest 4.040 ns at
  ``gen_lane[1].u_lane.twiddle_q[2]``, earliest 3.703 ns, spread 0.338 ns,
  against 4.386 and 0.643 ns on r103 with the same extraction. The flow's
  last ``func`` repair left setup +0.219 ns and hold +0.094 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree change
     - H-tree depth
     - Latest (ns)
     - Spread (ns)
   * - r103
     - none (adeeebc)
     - 2
     - 4.386
     - 0.643
   * - r104
     - macro test with a margin (new placement)
     - 4
     - 4.594
     - 0.761
   * - r105
     - every level on one side of each macro
     - 4
     - 4.412
     - 0.624
   * - r106
     - gate whole (new placement), r103's tree
     - 2
     - 5.065
     - 0.727
   * - r107
     - nodes off the macros
     - 2
     - 4.247
     - 0.538
   * - r108
     - chains shortened
     - 2
     - 4.133
     - 0.457
   * - r109
     - leaf moves first
     - 2
     - 4.175
     - 0.410
   * - r110
     - light heads out
     - 2
     - 4.040
     - 0.338

r111: make signoff on a clean checkout of 28c6201
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone, 4,271 s. The final
DEF is r110's byte for byte. Sign-off gave SIGNOFF FAIL, only because the
electrical group's two pending slew rows no longer failed::

    FAIL  electrical   19 of 21 items passed, 452 s
            fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ace:electrical:slew/func/ss_100C_1v60: remove the row
            fail pending/slew/shift/ss_100C_1v60: nothing fails under the pending row ace:electrical:slew/shift/ss_100C_1v60: remove the row
    SIGNOFF FAIL ace (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The worst slew was 0.428 ns at an SRAM address pin, and every other group
but the die-area goal passed. The own clock check gave ``core_clk``
insertion 4.178 ns at ``u_spec0.rdata0[17]`` (a miss) and skew 0.368 ns
(passed), and ``make equiv`` proved both steps in 75 s. d835168 takes the
two slew rows, ``core_clk_skew`` and ``equiv`` out of ``signoff/pending``.

r112: make signoff on a clean checkout of d835168
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone, 4,154 s. The final
DEF is r111's byte for byte. Sign-off (excerpt in
``r112_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

* Setup +0.288 ns (``gen_lane[2].u_lane.spectrum_a[7]`` into the Doppler
  multiplier, ss_100C_1v60), hold +0.095 ns (ff_n40C_1v95), in both modes.
* Electrical: slew 0.428 ns at most (``u_spec0.u_sram/addr0[3]``),
  capacitance, fanout and port buffers passed.
* Clocks group: clock-pin slew at tt_025C_1v80 135.9 ps against 150;
  ``scan_clk`` port skew in ``shift`` 0.322 ns against 1.2; ``core_clk`` port
  registers within 0.140 ns of their mean at ss against 0.5.
* Placement with the tap rule on every cell (13.8 um at most), DRC (236
  rules), LVS (373,888 instances, 112,489 nets, 511 ports, no open, no
  short), antennas, routing: passed.
* Power 284.3 mW on the workload at tt_025C_1v80; static IR drop 0.659%
  (11.9 mV) on VDD and 0.614% on VSS.
* Bench 11,034 cycles; coverage 99.6% of lines and 99.0% of branches;
  mutants 28 of 30 and 19 of 20, by the top-level bench alone 25 of 30 and
  19 of 20; survivors 3, 8 and 109.

Own checks: ``core_clk`` insertion 4.178 ns (miss, listed) and skew 0.368
ns; ``trk_clk`` skew 0.022 ns; ``fe_clk`` at the capture flops 0.784 ns at
most; capture table within 0.015 ns at ss and 0.005 ns at ff, every slack
positive; two stages on each feedthrough bit; the four-state run; the scan
shift through eight chains (13,162 flops); utilization 37.7% against the
55% start value (miss, listed) and within the 66% ceiling. ``make equiv``
proved both steps in 93 s (27 s to the synthesized netlist, 47 s from there
to the routed one). ``make signoff`` ended with ``signoff: failed:
own-checks`` on the two listed misses.

After the run, in its checkout: ``make capture-table RUN=r112``, ``make
pin-order RUN=r112`` (order and places unchanged), ``make run-images`` and
``make views``. ``make views`` wrote every view and passed its 9,486
checks: ``ace.gds`` 211,207,536 bytes, ``ace.lef`` 230,403, ``ace.v``
15,690,520, ``ace_power.v`` 48,728,940, Liberty at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 1,102,098, 1,229,977 and 1,277,486, SPEF
149,034,196, 146,634,544 and 144,718,698, and the ``func`` and ``shift``
constraints 224,908 and 222,136.

CI (``.ci/run`` with an empty HOME) on a clean clone of d835168 beside the
locked files, while r112's DRC and LVS ran: exit 0 in 842 s. The early run
on the placement was OPEN only on its listed tap item (7 cells over 15 um);
``make equiv`` proved the CI layout in 90 s; the bad cases of the checks
failed as expected. CI on a clean clone of be905b5, which adds only r112's
records and documents, passed the same way in 860 s.

Against r103: ``core_clk`` insertion 4.602 to 4.178 ns and skew 0.714 to
0.368 ns, worst slew 0.522 to 0.428 ns, setup +0.406 to +0.288 ns, hold
+0.074 to +0.095 ns, power 288.0 to 284.3 mW, ``make equiv`` from no proof
to a proof. Not done: the insertion stays 0.178 ns over its target. The
tree is balanced within 0.368 ns, so only a faster tree as a whole would
bring it under 4.0 ns, and none of the attempts here gave one.
