r76 to r80: the last clock pins at the least outline
====================================================

r75 (run record r63 to r75) routed the channel plan's least outline,
3,060 x 2,040 um, met setup, hold and every clock target on sign-off's
extraction, and failed sign-off's clocks group on one item only: six
register clock pins at 183.0 ps at tt_025C_1v80, 150 allowed. These runs
find the cause, close it in the repair stage, make the candidate's make-line
settings part of its arrangement, and give the floorplan check's scan_en
item, which the candidate's placement failed, a step of its own. Each run
below was judged on the flow's final report and with ``signoff run --only
clocks,slack,electrical -D build=rNN --out build/signoff/rNN``.

Cause
-----

The six pins are three gate copies' registers, two each: the code
builder's ``job_sat[2]`` and ``[3]`` behind ``u_code_builder.u_gate.u_cell_copy13``,
two lane 0 registers behind ``gen_lane[0].u_lane.u_clock_gate.u_cell_copy213``
and two key store registers behind
``u_regs.u_key_store.gen_key[11].u_gate_key.u_cell_copy6``. The slow edge is
the gate cell's own output: on r75's sign-off extraction copy13's clock
input had a 0.123 ns edge and its output 0.183 ns, into 0.060 pF (0.057 pF
of wire for two registers 276 um apart). The ``sdlclkp_4`` rising-edge table
at tt_025C_1v80 gives 0.164 ns into 0.052 pF and 0.482 ns into 0.167 pF,
about 2.8 ns/pF, so the cell reaches 150 ps at about 0.047 pF. The repair
stage's leaf step did list these nets (the run record of r75 says it did
not; that was wrong): it moved each copy to its registers' centre, 3 to 15
um, which leaves the wire between two far registers as it was.

.. code-block:: text

   r75, sign-off extraction, tt_025C_1v80, delay calculation of copy13 CLK -> GCLK (rise)
   Pi model C2=0.0036 Rpi=0.0679 C1=0.0567, Ceff=0.0592
   input_net_transition = 0.1233, slew table at 0.0522 pF 0.1642, at 0.1667 pF 0.4818
   Slew = 0.1836

Attempts
--------

* r76 (r75's global route): where a gate copy's routed wire at 0.2 fF/um and
  pins exceed 0.040 pF, its registers move toward it in proportion until the
  estimate fits. 13 nets, moves of 0 to 54 um. Flow setup +0.123 ns, hold
  +0.113 ns. Sign-off: slack and electrical passed, clocks failed on two pins
  at 153.5 ps: copy13's registers came to 112.8 ps (0.034 pF), but the two
  key store registers ended within 19 um of their old places (0.049 pF).
* r77 (the flow from the floorplan with the defaults of commits 035b7df and
  8cec094: the arrangement by default, its settings file, and the scan_en
  step below; the repair stage as r76): the floorplan check passed every
  item, flow setup +0.048 ns, hold +0.110 ns. Sign-off: slack (+0.119 ns)
  and electrical passed, clocks failed on the same two key store pins at
  164.5 ps.
* r78 (r77's global route, the registers pulled toward 0.030 pF): 90 nets
  moved, up to 80 um; the key store registers went back to their places all
  the same (legalization found no free place nearer for three cells). Flow
  setup -0.062 ns on two ``tag_time`` inputs; sign-off's slack group passed
  (+0.116 ns) and its clocks group failed at 160.2 ps.
* r79 (r77's global route): a second copy of the gate on the same clock,
  enable and test enable takes the far half of the registers. In the key
  store the copies are driven by delay cells of the balance, which then
  drove two copies: 0.64 ns edges at their clock inputs, twelve slew misses
  left and core_clk skew 0.803 ns in the flow's final report. Not judged by
  sign-off.
* r80 (r77's global route): a ``clkbuf_8`` at the registers' centre takes
  them, and the copy drives only its input (commit d3f8f76). The step took
  twelve copies' registers (2 to 10 registers, 116 to 322 um of wire), the
  repair stage left no slew miss, and every sign-off group run passed.

.. code-block:: text

   r80, signoff run --only clocks,slack,electrical --out build/signoff/r80
   PASS  electrical   19 of 19 items passed, 305 s
   PASS  slack        42 of 42 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 674 s
   figures: period_ns=9.775 setup_slack_ns=0.11318 hold_slack_ns=0.091513
   slew/func/tt_025C_1v80 144.94 ps (at most 150), u_regs.u_key_store.gen_key[3].value[69]$_DFF_PP0_/CLK
   port_skew/shift/ss_100C_1v60/scan_clk 0.24583 ns (at most 1.2)
   r80, own clock check on sign-off's extraction (ss_100C_1v60)
   PASS core_clk insertion 3.889 ns, target 4.0 ns
   PASS core_clk skew 0.396 ns, target 0.6 ns
   PASS trk_clk skew 0.014 ns, target 0.6 ns
   PASS fe_clk insertion 0.748 ns at u_fe_capture.i_capture[0]$_DFF_P_/CLK, target 2.0 ns
   r80, capture table on sign-off's extraction
   ss_100C_1v60: offsets spread 0.004 ns rising, 0.004 ns falling
   ff_n40C_1v95: offsets spread 0.001 ns rising, 0.002 ns falling
   PASS capture_table: every lane and edge within budget at both corners

The slowest clock pin is now 144.94 ps at tt, 5 ps inside the limit, on a
key store register whose copy was not over the step's 0.040 pF; the margin
is thin and is listed.

Screen on the repair stage's extraction. r80's flow final report gives
setup +0.253 ns (screen +0.15, met) and hold +0.110 ns. The own clock check
gives core_clk 3.753 ns insertion and 0.397 ns skew on the repair stage's
last extraction (shift's ``clocks_slew_slow.spef``) and 3.658 and 0.428 ns on
the flow's final extraction (``6_final.spef``): the insertion meets the
screen's 4.12 ns and the skew misses its 0.39 ns by 0.007 and 0.038 ns. On
sign-off's extraction the skew is 0.396 ns against the 0.6 ns target, so
the screen's margin of about 0.2 ns was not used here.

The flow's final report reads the ``tag_time`` inputs lower than sign-off:
on r78 -0.062 ns in the flow and +0.130 ns at sign-off for the same path
(``tag_time[20]`` into ``u_snapshot.tag[1][20]``), whose input delay is
taken from a register's clock pin (``-reference_pin``). Where the 0.19 ns
comes from was not traced.

scan_en fanout
--------------

On r74's and r75's placement the floorplan check failed its scan_enable
item: the placement's timing repair had rebuffered the scan_en tree on the
clock gates' test enables, and one ``clkinv_16`` of its own drove 34 tree
buffers and 23 test enables, 57 pins against 50. ``flow/scan_enable.tcl``
now runs after that repair (commit 035b7df) and copies such a driver on the
same input, each copy taking a group of the loads by place. On r77 it copied
that one driver, and the floorplan check passed every item.

The arrangement's settings
--------------------------

r74 and r75 needed ``SHIFT_INPUTS_LATER=1``, ``ECO_TRK_SCAN_ALIGN=1`` and
``ECO_LEAF_SLEW=0.19`` on the make line. They are now in
``flow/arrangements/pingpong_north_3060.mk``, which the Makefile includes
with the arrangement, and ``pingpong_north_3060.tcl`` is the default
arrangement (commit 8cec094), so that r77 to r80 and the release ran with
no make-line setting. ``make supply-points`` on r77's final layout wrote the
IR check's feed points at the new die's edges, x = 0.8 and 3,079.82 um
(commit 9249608).

Pictures
--------

r77 to r80 keep r74's placement but for the one copied scan_en driver, and
r77's global route came out like r74's, with no gcell edge over; its route
and density pictures are ``r74_route.png`` and ``r74_density.png`` in run
record r63 to r75. ``layout.png``, ``density.png`` and ``congestion.png`` in
``runs/`` show the routed layout of r81, which is r80's byte for byte.

Table
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Setup (flow)
     - Hold (flow)
     - Sign-off
     - Slowest clock pin at tt
   * - r76
     - r75's global route
     - +0.123
     - +0.113
     - slack, electrical pass; clocks fail
     - 153.5 ps (2 pins)
   * - r77
     - floorplan
     - +0.048
     - +0.110
     - slack (+0.119), electrical pass; clocks fail
     - 164.5 ps (2 pins)
   * - r78
     - r77's global route
     - -0.062
     - +0.110
     - slack (+0.116), electrical pass; clocks fail
     - 160.2 ps (2 pins)
   * - r79
     - r77's global route
     - +0.054
     - +0.102
     - not run (core_clk skew 0.803 ns in the flow)
     - -
   * - r80
     - r77's global route
     - +0.253
     - +0.110
     - clocks, slack (+0.113), electrical pass
     - 144.9 ps
