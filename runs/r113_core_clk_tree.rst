Run record r113 to r120: the mended register port and a faster core_clk tree
=============================================================================

The RTL of commit 3b26b63 mends the register port's command copy: its clock
gate also opens at the edge that sees ``reg_req`` high after one that saw it
low, so that a request raised one or two ``reg_clk`` edges after the last
one's fall, around either reset, carries its own command. The extra bench
``ace_reg_rerequest_tb`` failed all 84 of its rounds on the RTL before
(commit 993ef3f) and passes on 3b26b63. The layout of the new RTL had to
meet the ``core_clk`` insertion target of 4.0 ns again, which release 1.5
missed (4.178 ns, r112).

Figures marked "own check" are the project's clock check
(``make check-clocks``) on parasitics that OpenROAD extracted from the run's
final DEF with sign-off's rules file and per-cut via resistances, the same
command that sign-off's parasitics step runs; on r113 its capacitances
equal those of sign-off's own extraction net for net on the six tree nets
compared. Runs r113 to r119 share r113's placement, so only the clock tree
and what follows it differ. The flow repeats exactly at a fixed thread
count; r113 and r114 ran at 8 threads, the tree trials of r115 at 4, r116
and r118 at 6, and r119 at 8 from r118's global route, so the release's
own run (r120, 8 threads throughout) builds its tree anew.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - r113
     - the flow of release 1.5 on the RTL of 3b26b63, make gds; sign-off's
       parasitics, clocks, slack and electrical groups
     - own check: insertion 4.288 ns at
       ``gen_lane[1].u_lane.bank1_wr_addr[2]``, skew 0.656 ns (both
       missed). H-tree depth four, nine stages below the trunk. Sign-off:
       slack passed (setup +0.426, hold +0.101 ns), slew 0.536 ns at four
       pins under one split tree net, and 151.47 ps at two clock pins at tt
       (limit 150). The latest register sat behind a ``clkbuf_16`` that the
       pass after the balance put half way to it (0.43 ns); the other
       groups' latest registers lay at 3.99 to 4.08 ns. The router's
       extraction put the same register 0.18 ns earlier than sign-off's.
   * - r114
     - the ``core_clk`` mux made an inverting ``mux2i_4`` before the tree is
       built, the tree's parity counting it (commit 6908cc5 without the
       change of r116)
     - own check: 4.852 ns, skew 1.027 ns. The mux took 0.27 ns (0.40 as a
       ``mux2_8``), but nine stages below the trunk and the inverting mux
       made the parity even, so the top nodes became ``clkbuf_16``
       (0.52 ns on every path), and two late half-way repeaters made the
       latest registers.
   * - r115
     - tree trials on r113's placement: the tree stage alone, compared by
       the latest register of the first balancing pass on placement wires
     - release 1.5's tree 3.554 ns; with the ``mux2i_4``: two inverters a
       part of the H-tree 3.505 (depth four, ten stages with the top
       buffers), three 3.247 (depth three, eight stages), four or six 3.332
       (depth two, eight stages), four with a branch load of 0.25 pF 3.464
       (depth three, ten stages);
       three with a ``clkinv_8`` trunk 3.309; three without the
       ``mux2i_4`` 3.627 (nine stages with the top buffers).
   * - r116
     - three inverters a part, with the ``mux2i_4`` (commit 6908cc5),
       through GDS
     - own check: 3.730 ns at ``u_spec1.rdata0[10]``, skew 0.437 ns.
       Sign-off: placement, parasitics, slack (setup +0.596, hold
       +0.106 ns) and clocks passed; electrical failed: 0.559 ns at
       ``u_core_clk_mux.u_cell/Y``, the mux2i_4's rising edge into the
       trunk ``clkinv_16``'s 0.038 pF. make equiv: PASS in 66 s.
   * - r117
     - r116 with the repairs after routing reading the slow corner from
       OpenROAD's extraction of a DEF of the database, as sign-off extracts
     - stopped in the repairs after routing: the flow put the latest
       register at 3.871 ns behind a delay chain and at 3.571 ns behind
       none, the routed trim shortened no chain, the balance aimed at
       3.871 ns, and six late half-way loads followed; each extraction took
       a minute. Not kept.
   * - r118
     - a ``clkinv_8`` trunk behind the inverting mux
     - own check: 4.275 ns, skew 0.905 ns. The first routed round took the
       trunk for a clock leaf and made it a ``clkinv_16`` again (0.564 ns at
       the mux), and the pass after the balance put a ``clkbuf_16`` in front
       of a delay chain's ``clkbuf_2`` head (0.58 ns more for its
       registers); the rest of the tree ended by 3.87 ns.
   * - r119
     - the leaf rule skips the trunk, and a delay chain's head becomes the
       late half-way ``clkbuf_16`` itself (commit 282d188), from r118's
       global route
     - own check: 3.876 ns at a lane 2 register, skew 0.402 ns; the mux
       0.21 ns; no late half-way load. Sign-off: placement, electrical,
       parasitics, slack (setup +0.459, hold +0.112 ns) and clocks passed.
       make equiv: PASS.
   * - r120
     - ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
       1ab7546 (release 1.6), 3,392 s, 8 threads throughout
     - SIGNOFF OPEN, 28 groups passed, open only the die-area goal (6.35
       mm2). Setup +0.459 ns, hold +0.112 ns, worst slew 0.426 ns (an SRAM
       address pin), clock-pin edge at tt 142.3 ps, ``scan_clk`` port skew
       0.586 ns, power 287.9 mW, IR drop 0.655% on VDD, DRC 236 rules, LVS
       373,523 instances, bench 11,034 cycles, coverage 99.6% of lines and
       99.0% of branches, mutants 28 of 30 and 19 of 20 (26 of 30, 86.7%,
       and 19 of 20 by the top-level bench alone). Own checks: ``core_clk``
       insertion 3.876 ns at ``gen_lane[2].u_lane.bank1_wdata[1]``, skew
       0.402 ns (r119's figures), ``trk_clk`` skew 0.039 ns, ``fe_clk``
       insertion 0.753 ns at most, capture table spread 0.008 ns rising and
       0.009 ns falling at ss and 0.003 ns at ff with every slack positive,
       feedthrough two stages on 144 bits, four-state, scan shift on eight
       chains of 13,162 flops; utilization 37.6% under the 55% start value
       (listed). make equiv: PASS, both steps, 1,208 compare points, 65 s.
       After the run, in its checkout: ``make capture-table RUN=r120``,
       ``make pin-order RUN=r120`` (order and places unchanged), ``make
       run-images`` and ``make views`` (9,486 checks, 0 failed).

Excerpt: ``r120_signoff_excerpt.txt``.

CI (``.ci/run`` with an empty HOME) on a clean clone of 04f2085 (the
records of r120) beside the locked files: exit 0 in 793 s on 15 cores.
Model tests 57, unit tests 11 and reset edges 4 passed; the early run was
OPEN only on the listed tap item (5 cells at the inset ends); the routed
check, the feedthrough check, ``make equiv`` (1,208 compare points) and
sign-off's macros and grid groups passed, and every bad-input case failed
as expected; the function group passed lock, design, coverage, bench and
mutants. The same on a clean clone of a87e468 (these records, the plan's
Crossings line and the pending rows' text): exit 0 in 678 s.

What limits the tree now
------------------------

On r120 the latest register of every group lies at 3.76 to 3.88 ns. The
inverters take 2.1 to 2.8 ns of that over seven stages, about 0.35 ns a
stage at the slow corner, and the delay cells of the balance up to
0.72 ns. Behind the inverting mux the trunk is a ``clkinv_8`` so that the
mux's rising edge stays under the 0.5 ns limit; with a ``clkinv_16`` the
trunk would be about 0.07 ns faster. The flow's own extraction still reads
the tree lighter than sign-off's, so its balance aims about 0.1 to 0.2 ns
early, and the 0.12 ns left to the target rests on sign-off's figure alone.
