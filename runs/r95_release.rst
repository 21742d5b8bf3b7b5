r95: make signoff from a clean checkout, release 1.4
====================================================

r95 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
3842109 with an empty build folder: the flow on 8 threads from synthesis to
GDS on release 1.3's outline, the whole sign-off in both modes at three
corners, the own checks and the equivalence check. It took 3,919 s. It is
the first whole sign-off of the RTL after review DR33 (the resets through
level synchronizers), and its final DEF is byte for byte r94's.

The flow
--------

Synthesis gave 62,202 cells in sign-off's count (62,134 before DR33).
After the first global placement 65 of the clock gates were copied into
2,323 copies with 258 buffers in 65 enable trees. The ``core_clk`` tree
came out with an H-tree of depth 4 and nine stages below the trunk (424
cells). The repairs after routing put a ``clkbuf_8`` behind nine gate
copies, swapped the root mux to a ``mux2_8`` and left no slew miss, and
the inset step put eight taps into the row pieces at the ends of the
hardened insets. The flow's final report gave setup +0.234 ns
(``core_clk``), +1.118 ns (``trk_clk``) and hold +0.112 ns, with no router
violation and 2 tracks over on 2 gcell edges in the global route's last
report. The placed cells take 37.5% of the core less the macros.

Sign-off
--------

Sign-off's verdict (excerpt in ``r95_signoff_excerpt.txt``)::

    SIGNOFF OPEN ace (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_hypothesis_cycles=11034 synth_cells=62202 die_area_um2=6.3515e+06 core_area_um2=6.2432e+06 cell_area_um2=1.0877e+06 wire_length_um=5.9796e+06 power_mw=277.41 period_ns=9.775 setup_slack_ns=0.065513 hold_slack_ns=0.066951 timed_endpoints=69089 exceptions=17 excepted_endpoints=234 max_delays_ns=53.775

Every sign-off group passed but the die-area goal (6.35 mm2 against
5.41): setup +0.066 ns (``tag_time[37]`` into ``u_snapshot.tag[0][37]`` at
ss_100C_1v60) and hold +0.067 ns (``shift`` at ff_n40C_1v95); the clocks
group (clock-pin slew at tt_025C_1v80 142.1 ps at
``u_regs.u_key_store.gen_key[8].value[76]`` against 150, ``scan_clk`` port
skew in ``shift`` 0.795 ns against 1.2, the ``core_clk`` port registers
within 0.198 ns of their mean against 0.5); slew, capacitance and port
buffers; the tap rule on every cell; static IR drop 0.644% (11.6 mV) on VDD
at ``u_pp0`` and 0.600% (10.8 mV) on VSS; power 277.4 mW on the workload at
tt_025C_1v80; routing, DRC (236 rules) and LVS (371,727 instances, 110,352
nets, 511 ports, no open); sign-off's own equivalence and rtl checks; the
mutants caught 26 of 30 and 18 of 20 in control; the bench's hypothesis
length is 11,034 cycles.

Against release 1.3 (r81):

.. list-table::
   :header-rows: 1

   * - Figure
     - r81 (d3f8f76)
     - r95 (3842109)
   * - Setup, hold (sign-off)
     - +0.113, +0.092 ns
     - +0.066, +0.067 ns
   * - Clock-pin slew at tt
     - 144.9 ps
     - 142.1 ps
   * - ``scan_clk`` port skew in ``shift``
     - 0.246 ns
     - 0.795 ns
   * - ``core_clk`` insertion and skew (own check)
     - 3.889 and 0.396 ns
     - 3.949 and 0.501 ns
   * - ``trk_clk`` skew, ``fe_clk`` insertion
     - 0.014, 0.748 ns
     - 0.032, 0.748 ns
   * - Lane offsets, spread at ss and ff
     - 0.004, 0.002 ns
     - 0.015, 0.005 ns
   * - Power on the workload
     - 277.5 mW
     - 277.4 mW
   * - Static IR drop, VDD and VSS
     - 0.650%, 0.606%
     - 0.644%, 0.600%
   * - Cells after placement, of the core less macros
     - 37.2%
     - 37.5%

The own checks and the equivalence check
----------------------------------------

* ``core_clk``: insertion 3.949 ns against 4.0, skew 0.501 ns against 0.6
  (4.027 and 0.497 ns on r86, before the root mux's swap).
* ``trk_clk`` skew 0.032 ns; ``fe_clk`` insertion at the capture flops
  0.748 ns at most.
* Capture table: lanes within 0.015 ns on each edge at ss_100C_1v60 and
  0.005 ns at ff_n40C_1v95, every slack positive; the capture flops and
  port buffers within 26.0 um of their pins.
* Two ``trk_clk`` stages on each of the 144 feedthrough bits; the four-state
  run on RTL and netlist; scan shift through all eight chains (5 x 2,524,
  169, 39 and 288 flops).
* Utilization: 37.5%, under the 55% start value (miss, listed) and within
  the 66% ceiling.
* ``make equiv``: proved, ``build/ace/final.v`` equal to the RTL at all
  1,205 compare points through the synthesized netlist, in 63 s.

``make signoff`` ended with ``signoff: failed: own-checks``, from the
utilization check's start value alone.

Views
-----

``make views`` on this run wrote every view and passed its 9,484 checks:
``ace.gds`` 214,623,742 bytes, ``ace.lef`` 224,995, ``ace.v`` 15,416,436,
``ace_power.v`` 48,322,056, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 1,104,357, 1,234,832 and 1,282,395, SPEF 150,018,725,
147,640,040 and 145,811,698, and the ``func`` and ``shift`` constraints
224,384 and 224,132.

Not run here or still open
--------------------------

Sign-off was not run with ``--release``, which fails while the die-area
goal is open. Its mutants check notes that by the design's own bench alone
25 of the 30 mutants over all modules are caught (83.3%), one under the 26
that bind at a release: the extra bench ``ace_clock_stop_tb`` catches the
26th. The survivors are 3, 5, 8 and 10 over all modules and 102 and 109 in
control logic (``tb/README.rst``). Sign-off's early run on the placement
still fails its tap item, because the taps at the inset ends come after the
route (listed in ``signoff/pending``). The capture table and the pin order
in ``doc/`` were generated from r95 (``make capture-table RUN=r95`` and
``make pin-order RUN=r95``), and the pictures in ``runs/`` show its
layout.

After the release
-----------------

CI (``.ci/run`` with an empty HOME) on a clean clone of 3842109 passed in
12 min 46 s: the function group, the flow to GDS, the floorplan, routed,
feedthrough and equivalence checks with their bad cases (``make equiv``
proved the netlist), sign-off's macros and grid groups, and the early run,
OPEN only on its listed tap item.

Two extra benches came after the release (commits ab1e771 and 30fa827,
``tb/README.rst``). ``signoff run signoff/ace.toml --only mutants`` on the
tree of ab1e771 (534 s) caught 28 of the 30 mutants over all modules
(93.3%) and 19 of the 20 in control (95%), against 26 and 18 in r95:
``ace_reg_reset_tb`` catches mutant 102 and ``ace_lag_zero_tb`` mutants 5
and 10, while 3, 8 and 109 survive. The top-level bench alone still
catches 25 and 18, the figures that bind at a release. Its
``--only design,bench`` run passed (14 and 18 items). CI on a clean clone
of c92a4c5, which carries these benches, passed in 13 min 25 s with the
same survivors in its mutants group. Beside ``ace_reg_reset_tb``, a sweep of
the reset's fall time (not committed as a test) showed ``reg_rdata``
loading during a register-port reset when the core side performs the read
a cycle after the fall, a case that the interface states (Register port).

The top-level bench then took the cases of ``ace_reg_reset_tb`` and
``ace_clock_stop_tb`` in its ``reg_reset`` and ``fe_stop`` runs (commit
084e5a2). On that tree ``--only mutants`` caught 26 of the 30 and 19 of
the 20 by the top-level bench alone. CI on 0740d3e failed (exit 2 after
902 s; its printed excerpt does not name the failing part). A CI run from
a clone of 0740d3e beside the locked files showed why: the top-level bench
is a locked file, and sign-off's lock item, which CI's function group and
early run include, found ``tb/ace_tb.sv`` changed (1 of 38 locked files).
The CI runs made here before had run from clones without the locked
files, where sign-off reports that nothing was compared. The bench change was reverted, so the bench equals the locked one again
and the top-level bench alone catches 25 of the 30, one under the bar of
26 that binds at a release (listed in the README's Open table). On the
reverted tree ``signoff run signoff/ace.toml --only
lock,design,bench,mutants`` passed in the main checkout, beside the locked
files: lock 3 of 3 items, design 14, bench 18 (``rtl_simulation_s``
23.0 s), mutants (505 s) 28 of the 30 and 19 of the 20, and 25 of the 30
(83.3%) and 18 of the 20 (90%) by the top-level bench alone; survivors 3,
8 and 109.
