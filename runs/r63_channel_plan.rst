r63 to r75: the channel plan and the outline candidates
======================================================

Release 1.2 (r62) stands on a 3,300 x 2,200 um core with the cells at 27.2%
of the core less the macros. The outlines below it that were tried before
(r27 to r30) were judged only by the 20% holdback estimate of ``make
routability``. These runs count the channel traffic on cut lines, set the
band heights and gap widths from it, and judge each candidate on the flow's
own global route, which holds back no track. They keep the netlist of r62
(da21e0e), the constraints, the tree method of release 1.2 and the pin order.

Counting
--------

``scripts/channel_cuts.py`` draws a vertical cut through the centre of every
macro column and a horizontal cut through the middle of every macro row. A
cut's free segments are the bands and gaps that it crosses outside the
macros. Every net whose pins lie on both sides of a cut is counted once, in
the free segment nearest its pins. ``scripts/route_guides.tcl`` writes the
guides of the flow's global route, and the script counts the nets whose
guides cross the same gcell edge on each layer (``make channel-cuts`` runs
both on the placement with its trees).

Supply counts met2 to met4 less the met4 stripes (three tracks in every
27.14 um). Across a horizontal cut (north-south wires in a gap) that is met2
and met4, 3.15 tracks/um. Across a vertical cut (east-west wires in a band)
only met3 runs in that direction, 1.47 tracks/um. The router also runs
east-west on met1, and in r62, which routed with no overflow, it carried
half of the east-west crossings there (10,920 of them on met1 and met3 over
32 segments, 50% on met1). On met3 alone r62 would be 2.2 times over at its
fullest band cut, the ping-pong's lower channel (335 nets in 105.5 um, 194
of the 310 met1 tracks and 128 of the 155 met3 tracks used). The plan
therefore credits met1 with the share that r62 used there, 63% of its tracks,
and keeps 10% of every cut spare: 2.99 nets/um across a band and 2.84
nets/um across a gap.

.. list-table:: Counted nets against the flow's global route, segments with 20 nets or more
   :header-rows: 1

   * - Run
     - Gaps: counted
     - Gaps: routed on met2 and met4
     - Bands: counted
     - Bands: routed on met1 and met3
   * - r62, 3,300 x 2,200, no overflow
     - 3,801
     - 3,838
     - 11,032
     - 10,920
   * - r63, r28's arrangement, 60,717 tracks over
     - 4,941
     - 4,328
     - 11,663
     - 10,874
   * - r64, 3,000 x 2,000, 3,011 gcell edges over
     - 1,521
     - 1,472
     - 11,669
     - 12,064
   * - r65, 3,224 x 2,149, no overflow
     - 3,254
     - 3,368
     - 10,854
     - 10,709
   * - r66, 3,060 x 2,040, no overflow
     - 1,393
     - 1,435
     - 11,058
     - 11,202

Where the route finished, the counts and the routed crossings agree within
4%. In r63 the tier gaps took 12% fewer than counted, because the route
overflowed there. On r64 to r66 the gap counts cover fewer segments, since
their insets carry under 20 nets.

r63: r28's arrangement on the flow's global route
-------------------------------------------------

r28's three tiers (``three_tiers.tcl``, 2,820 x 1,880 um) placed again with
the present flow and the netlist of r62 (placed setup +0.342 ns, 56.4%), and
global-routed by the flow's router on the placement with congestion allowed
(``scripts/route_guides.tcl`` with ROUTE set; the clock nets are not yet
trees there). The route left 60,717 tracks over on 53,958 gcell edges, and
33% of the die over 100%, the worst 364% at (1,380, 897) um in the
ping-pong's channels. The tree stage stopped there too: the capture flops
found no free place within 60 um of the south pins in the 40 um south
channel. Every tier gap of 17.5 um was 1.6 to 3.7 times over (90 to 204
nets for 55 tracks), and the ping-pong's channels of 22.7 and 32 um 4 to 6
times over.

Demand
------

.. list-table:: North-south crossings of the wide tiers' gaps (nets); the gaps are 113.5 um in r62, 17.5 um in r63, 71, 79 and 67.6 um in r64, and 78, 107 and 89 um in r66 and r71
   :header-rows: 1

   * - Run
     - Tier
     - West inset
     - Gap 1
     - Gap 2
     - Gap 3
     - East inset
   * - r62
     - south
     - 3
     - 202
     - 223
     - 144
     - 46
   * - r62
     - upper
     - 26
     - 138
     - 194
     - 179
     - 7
   * - r63
     - south
     - 90
     - 98
     - 158
     - 204
     - 99
   * - r63
     - upper
     - 95
     - 58
     - 181
     - 164
     - 31
   * - r64
     - south
     - 3
     - 185
     - 303
     - 253
     - 11
   * - r64
     - upper
     - 34
     - 221
     - 220
     - 223
     - 1
   * - r66
     - south
     - 3
     - 104
     - 311
     - 197
     - 1
   * - r66
     - upper
     - 41
     - 239
     - 205
     - 150
     - 1
   * - r71, gaps kept for wires
     - south
     - 29
     - 33
     - 239
     - 179
     - 55
   * - r71, gaps kept for wires
     - upper
     - 79
     - 86
     - 170
     - 191
     - 85

The counts follow the placement as much as the outline. With the gaps kept
for wires (r71) no cells stand in them, and the south tier's gaps 1 and 2
carried 33 and 239 nets against 104 and 311 on r66, while the 25 um insets
took more. The plan sized the gaps from r64's counts.

.. list-table:: East-west crossings of the bands in r62 (nets, the most over every column)
   :header-rows: 1

   * - Band
     - Height (um)
     - Nets
     - Height at 2.99 nets/um
   * - south channel
     - 77.4
     - 108
     - 36
   * - ping-pong's lower channel
     - 105.5
     - 335
     - 112
   * - ping-pong's upper channel
     - 101.0
     - 177
     - 59
   * - middle band beside the ping-pong
     - 653.0
     - 832
     - 278
   * - upper band
     - 230.4
     - 645
     - 216

Candidates
----------

Each candidate is placed with the gate copies and clock trees in and judged
on the flow's own global route (no track held back), then routed where that
route had no overflow and placed setup was within 0.49 ns (5% of the
period). Setup and hold are the flow's, on its final extraction at ss and
ff; the clock figures are the project's clock check on the repair stage's
last extraction and, where sign-off ran, on sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement and core (um)
     - Utilization
     - Placed setup (ns)
     - Global route
     - Worst cut
     - Routed
   * - r64
     - ping-pong in the north row, 3,000 x 2,000
     - 40.8%
     - +0.383
     - 3,011 gcell edges over; 1,036 nets across the south tier for 958 tracks
     - south tier gap 2, 303 nets for 249 tracks (122%)
     - not routed
   * - r65
     - ping-pong in the middle band, channels from demand, 3,224 x 2,149
     - 29.5%
     - +0.249
     - no overflow (grt setup -0.237 ns)
     - the upper band and the ping-pong's lower channel at its column, 656 and 340 nets, 91% of the plan's supply
     - setup +0.088, hold +0.118
   * - r66
     - ping-pong in the north row, gaps from r64's crossings, 3,060 x 2,040
     - 37.0%
     - +0.398
     - no overflow (grt setup -0.267 ns)
     - upper tier gap 1, 239 nets for 246 tracks (97%)
     - setup -1.355 (core_clk), -2.933 (trk_clk)
   * - r67
     - r66 with the tier gaps kept for wires
     - 37.2%
     - +0.282
     - no overflow
     - as r66
     - core_clk +0.115, trk_clk -2.151
   * - r69
     - r67 with the feedthrough flops beside their pins
     - 37.2%
     - +0.472
     - no overflow
     - as r66
     - core_clk +0.302, trk_clk -4.377
   * - r70
     - r69 with the shift hold repair of the tree stage off the functional inputs
     - 37.2%
     - +0.472
     - no overflow
     - as r66
     - core_clk +0.359, trk_clk -3.310
   * - r71
     - r70 with both feedthrough stages in the middle of the upper band
     - 37.2%
     - +0.467
     - 3 gcell edges over after the global route's repairs
     - as r66
     - core_clk -0.344, trk_clk -0.960
   * - r73
     - r71's global route, core_clk registers 0.8 ns after the others' mean in shift
     - 37.2%
     - -
     - as r71
     - as r66
     - as r71: core_clk -0.344, trk_clk -0.960
   * - r74
     - r71 with the trk_clk mux among the feedthrough's registers
     - 37.2%
     - +0.467
     - no overflow
     - as r66
     - core_clk +0.138, trk_clk +0.740, hold +0.113
   * - r75
     - r74's global route, trk_clk registers to the mean in shift, leaf limit 0.19 ns
     - 37.2%
     - +0.467
     - as r74
     - as r66
     - core_clk +0.133, trk_clk +0.753, hold +0.113

r65 kept the arrangement of release 1.2 with the channels sized from demand.
Its repair stage left setup at +0.053 ns and core_clk at 4.133 ns (insertion)
and 0.334 ns (skew), outside the screen of +0.15 ns and 4.12 ns. Sign-off's
clocks, slack and electrical groups were run on it anyway: slack (setup
+0.092, hold +0.074 ns) and electrical passed, clocks failed on four register
clock pins at 157.6 ps at tt (150 allowed). On sign-off's extraction core_clk
came to 4.390 ns and 0.506 ns, trk_clk skew to 0.023 ns and fe_clk to 0.748
ns. Kept in the band, the ping-pong's channels hold the height at 2,149 um.
A trial with its gaps blocked too (r65b) overflowed on 663 gcell edges round
the ping-pong's lower channel and was not taken further.

r66 routed without overflow, but two faults came out of the repair stage.
First, the trim of its core_clk tree found no register without a delay cell
(every branch had one from the earlier balances), trimmed toward none, took
out all 316 delay cells and balanced again toward 4.457 ns; the trim now
leaves the chains in that case. Second, the placer had put part of lane 2's
twiddle multiplier 240 um down the south tier's gap 3, and the repairs
buffered its nets back up through 14 cells (-1.36 ns). The arrangement now
keeps every tier gap under 120 um for wires (``channel_gap``), and the
floorplan check holds that and fails on r66's placement.

r67 converged in the repair stage (185 s, core_clk 3.788 ns and 0.303 ns on
its extraction) but trk_clk missed setup by 2.15 ns. The placer had put 133
of the 144 first feedthrough stages at the east end, 2.9 mm from their
trk_in pins, and trk_in took 2.2 ns of repeaters and then hold cells from
the shift mode. r69 placed each stage beside its own pin
(``flow/feedthrough.tcl``). Its core_clk met every target on the repair
stage's extraction (3.664 ns, skew 0.310 ns, setup +0.302 ns), but the
trk_clk tree then spanned the die, and in shift its registers arrived 2.1 ns
after the core registers. The shift hold repair of the tree stage put up to
8 ns of hold cells on trk_in (628 cells in all), which func setup paid for
(-4.377 ns). r70 left the functional inputs to the repair stage's shift
pass, which comes after the scan branches are aligned, and the tree stage's
hold cells fell from 628 to 31, but that pass still added 472 cells and
trk_clk missed by 3.310 ns. r71 puts both stages of every bit side by side
in the middle of the upper band, where the placer had left them in release
1.2, so that trk_in and trk_out each cross half the die and the trk_clk tree
stays compact (2.25 ns, skew 0.020 ns). Its core_clk tree met every target on
the repair stage's extraction: 3.674 ns insertion and 0.306 ns skew, against
4.122 and 0.313 ns on r62, and fe_clk reached the capture flops in 0.762 ns.
Setup still failed in the flow's final report. trk_in took 3.9 ns of hold
cells (the shift mode still needs them, because there the feedthrough
registers come after the core registers that set the mean arrival), and
trk_clk missed by 0.960 ns on 32 endpoints. tag_time missed by 0.344 ns on
six snapshot registers, which the placer had put in the upper band beside the
ping-pong, 2 mm from the tag_time pins. r73 set the core_clk registers 0.8 ns
after the others' mean in shift: the shift pass then added 197 hold cells
instead of 92, and the misses stayed as they were. r70, r71 and r73 ran with
``SHIFT_INPUTS_LATER=1``, and r73 with ``ECO_CORE_SCAN_LEAD=-0.8``.

.. code-block:: text

   r71, flow's final report, ss_100C_1v60
   core_clk  -0.344  -0.725   6  tag_time[27] -> u_snapshot.tag[1][27]
   trk_clk   -0.960  -15.181 32  trk_in[72]   -> u_trk_feedthrough.stage[72]
   r71, own clock check on the repair stage's extraction
   PASS core_clk insertion 3.674 ns, target 4.0 ns
   PASS core_clk skew 0.306 ns, target 0.6 ns
   PASS trk_clk skew 0.020 ns, target 0.6 ns
   PASS fe_clk insertion 0.762 ns at u_fe_capture.i_capture[0]$_DFF_P_/CLK, target 2.0 ns

r72 tried r65's arrangement again with both feedthrough stages in the
middle, the tree stage's shift repair off the functional inputs and the
repair stage's leaf limit at 0.19 ns (for r65's four clock pins at tt). It
reached the repair stage with setup at -0.205 ns, and the detailed route of
the repair stage's second round was still clearing 5 to 15 violations after
197 passes (25 minutes), so it was stopped there. Its settings are not kept
in an arrangement file.

r74 moved the trk_clk mux from the west pin to the middle of its registers,
with repeaters from the pin (``flow/cts.tcl``, where the arrangement has
``feedthrough_middle``). scan_clk then reached it over 595 um instead of
2,094, the repair stage's shift pass added 15 hold cells instead of 92, and
every clock met setup and hold in the flow's final report. The flow's global
route had no overflow and the router no violation. On the repair stage's
extraction core_clk came to 3.681 ns insertion and 0.308 ns skew, trk_clk
skew to 0.024 ns and fe_clk to 0.777 ns; the screen's setup of +0.15 ns was
missed by 0.012 ns (+0.138 ns). Sign-off's slack (setup +0.133, hold +0.085
ns) and electrical groups passed. Its clocks group failed on two items: six
register clock pins at up to 183.0 ps at tt (150 allowed), and the scan_clk
port skew in shift, 1.872 ns against 1.2, because with its mux so near the
scan_clk pin the feedthrough's registers now come 1.87 ns before the mean.
On sign-off's extraction core_clk came to 3.867 ns insertion and 0.382 ns
skew, the first tree of the project to meet the 4.0 ns target there, trk_clk
skew to 0.024 ns and fe_clk to 0.774 ns. The capture table on sign-off's
extraction passed: lanes within 0.004 ns on each edge at ss and 0.002 ns at
ff, every slack positive.

.. code-block:: text

   r74, signoff run --only clocks,slack,electrical --out build/signoff/r74
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  slack        42 of 42 items passed, 360 s
   FAIL  clocks       13 of 16 items passed, 761 s
         fail slew/func/tt_025C_1v80: 183.04 ps (at most 150), u_code_builder.job_sat[2]$_DFFE_PP_/CLK; 6 of 13118 pins over
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.8717 ns (at most 1.2), u_trk_feedthrough.trk_out[60]$_DFF_P_/CLK at 1.798, mean 3.669; 288 of 543 port registers over
   figures: period_ns=9.775 setup_slack_ns=0.13314 hold_slack_ns=0.085294
   r74, own clock check on sign-off's extraction (ss_100C_1v60)
   PASS core_clk insertion 3.867 ns, target 4.0 ns
   PASS core_clk skew 0.382 ns, target 0.6 ns
   PASS trk_clk skew 0.024 ns, target 0.6 ns
   PASS fe_clk insertion 0.774 ns at u_fe_capture.i_capture[0]$_DFF_P_/CLK, target 2.0 ns

r75 took r74's global route, put the feedthrough's registers to the mean in
shift as the other muxes' registers are (``ECO_TRK_SCAN_ALIGN=1``, 2.10 ns
of delay cells on that mux's scan branch) and lowered the repair stage's leaf
limit to 0.19 ns. Every clock met setup and hold in the flow's final report
(core_clk +0.133, trk_clk +0.753, hold +0.113 ns), and the router left no
violation. Sign-off's slack (setup +0.132, hold +0.083 ns) and electrical
groups passed, and its clocks group passed every item but one: the scan_clk
port skew in shift came to 0.257 ns (0.706 on r62), and the six register
clock pins of r74 stayed at 183.0 ps at tt. They are the registers of
three gate copies, two each, the code builder's ``job_sat[2]`` and ``[3]``
among them. That copy's own output edge is slow: 0.333 ns at ss on the
repair stage's last extraction and 0.316 ns on sign-off's, for two
registers 140 um to either side. The repair stage's leaf step did list
these nets and moved each copy to its registers' centre, which leaves the
wire between two far registers as it was; the cause and the fix are in run
record r76 to r80.

.. code-block:: text

   r75, signoff run --only clocks,slack,electrical --out build/signoff/r75
   PASS  electrical   19 of 19 items passed, 312 s
   PASS  slack        42 of 42 items passed, 313 s
   FAIL  clocks       14 of 16 items passed, 726 s
         fail slew/func/tt_025C_1v80: 183.03 ps (at most 150), u_code_builder.job_sat[2]$_DFFE_PP_/CLK; 6 of 13118 pins over
         fail slew/shift/tt_025C_1v80: 183.03 ps (at most 150), u_code_builder.job_sat[2]$_DFFE_PP_/CLK; 6 of 13118 pins over
   figures: period_ns=9.775 setup_slack_ns=0.13229 hold_slack_ns=0.082971
   port_skew/shift/ss_100C_1v60/scan_clk 0.25749 ns (at most 1.2)
   r75, own clock check on sign-off's extraction (ss_100C_1v60)
   PASS core_clk insertion 3.878 ns, target 4.0 ns
   PASS core_clk skew 0.394 ns, target 0.6 ns
   PASS trk_clk skew 0.024 ns, target 0.6 ns
   PASS fe_clk insertion 0.774 ns at u_fe_capture.i_capture[0]$_DFF_P_/CLK, target 2.0 ns
   r75, capture table on sign-off's extraction
   ss_100C_1v60: offsets spread 0.004 ns rising, 0.004 ns falling
   ff_n40C_1v95: offsets spread 0.002 ns rising, 0.001 ns falling
   PASS capture_table: every lane and edge within budget at both corners

On the repair stage's extraction r75 gave core_clk 3.679 ns and 0.309 ns,
trk_clk skew 0.024 ns and fe_clk 0.778 ns; its setup there (+0.133 ns in the
flow's final report) is 0.017 ns short of the screen's +0.15 ns.

What stays open
---------------

(Later: r80 closed the six clock pins and was counted, and release 1.3, r81,
is its layout; run records r76 to r80 and r81.) At the end of these runs no
candidate had been counted, because on each sign-off's clocks group
failed. The nearest is r75 at the plan's least outline, 3,060 x 2,040 um (die
6.35 mm2 against 5.41, 37.2% of the core less the macros after placement):
it routes, meets setup and hold, passes sign-off's slack and electrical
groups, and meets every clock target on sign-off's extraction, core_clk's
4.0 ns insertion among them (3.878 ns). Six clock pins at 183.0 ps at tt
(150 allowed) keep its clocks group from passing. Release 1.3 has not been
built, so release 1.2's outline stays in the layout, ``make supply-points``
ran only on r69's layout (east feed points at x = 3,079.82 um, not yet in
the configuration), and power, IR, DRC and LVS were not run at the new
outline. r74 and r75 need ``SHIFT_INPUTS_LATER=1`` and r75 also
``ECO_TRK_SCAN_ALIGN=1`` and ``ECO_LEAF_SLEW=0.19`` on the make line to
rebuild. Their screen on the repair stage's extraction missed setup by 0.012
and 0.017 ns.

Pictures: ``rNN_route.png`` (r63, r64, r65, r66, r71, r74) is the flow's global
route, each gcell edge's crossings against its tracks (blue empty, green
half, yellow 80%, red full, magenta over), drawn by ``scripts/route_map.py``
from the guides; r63's and r64's are of the route with congestion allowed,
the others of the grt stage. ``rNN_density.png`` (r64, r65, r66, r71, r74) is the
placement's density, drawn by ``flow/images.tcl`` at a width of 600 pixels.
The router's RUDY estimate was drawn too but is not kept, since the route
pictures show the route itself.
