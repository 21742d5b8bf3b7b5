Run records
===========

Each run that decided something has a record of its own here. WNS and TNS
are those of ``core_clk`` at the ss_100C_1v60 corner. Up to r09 they are on
estimated wires and ideal clocks after placement, and hold is not measured.
From r12 on they are on the flow's extraction of the routed layout with the
clocks propagated, and hold is the worst at ff_n40C_1v95.
Overflow counts the gcell edges that the router's global-route estimate
finds short of tracks. It is 0 where the estimate says the design will route
and names none, and the two-lane runs have only the words noted then. Runs
before r12 were not routed in detail, so they have no DRC count. Area is the placed
cell area without taps, in the core given, or for r01 the synthesized cells.
The r02 lines are the two-lane netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6.7e5 um2 of cells at ``LANES`` = 3
   * - r02 (P1)
     - placement, global route
     - -3.07
     - -
     - -
     - 27% of the die over 100%
     - -
     - 56.8% of 2,646 x 1,640 um
   * - r02 (P2)
     - placement, global route
     - -2.18
     - -
     - -
     - clean
     - -
     - 38.9% of 2,746 x 1,790 um
   * - r02 (P3)
     - placement, global route
     - -0.17
     - -
     - -
     - clean
     - -
     - 31.7% of 2,820 x 1,880 um
   * - r02 (P4)
     - placement, global route
     - -0.777
     - -10.07
     - -
     - 0
     - -
     - 0.770 mm2 in 2,820 x 1,880 um
   * - r03
     - placement, global route
     - +0.074
     - 0
     - -
     - 0
     - -
     - 0.958 mm2 in 3,534 x 2,358 um
   * - r04
     - placement, global route
     - -0.384
     - -0.597
     - -
     - 0
     - -
     - 0.953 mm2 in 3,737 x 2,492 um
   * - r05
     - placement, global route (stops)
     - -0.733
     - -19.36
     - -
     - 888
     - -
     - 0.955 mm2 in 3,399 x 2,268 um
   * - r06
     - placement with repair, global route
     - +0.530
     - 0
     - -
     - 0
     - -
     - 0.957 mm2 in 3,534 x 2,358 um
   * - r07
     - placement with repair, global route
     - +0.295
     - 0
     - -
     - 0
     - -
     - 0.969 mm2 in 3,534 x 2,358 um
   * - r08
     - placement with repair, global route
     - +0.398
     - 0
     - -
     - 0
     - -
     - 0.948 mm2 in 3,602 x 2,402 um
   * - r09
     - placement with repair
     - +0.047
     - 0
     - -
     - 0
     - -
     - 3,602 x 2,402 um, RTL of 8680f9d
   * - r10, r11
     - clock trees, global route
     - +0.454
     - 0
     - +0.134 (ff)
     - 0
     - -
     - 98,887 cells, 1.03 mm2
   * - r12
     - routed, GDS, whole sign-off
     - +0.309 (extracted)
     - 0
     - +0.112 (ff)
     - 0
     - 0
     - 98,813 cells, 1.01 mm2
   * - r13
     - routed, GDS
     - +0.335 (extracted)
     - 0
     - +0.063 (ff)
     - 0
     - 0
     - 98,051 cells, 1.02 mm2
   * - r14
     - routed, GDS
     - +0.425 (extracted)
     - 0
     - +0.098 (ff)
     - 0
     - 0
     - 99,394 cells, 1.03 mm2
   * - r15
     - routed, GDS, sign-off subset
     - +0.554 (extracted)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 99,267 cells, 1.03 mm2
   * - r16
     - routed, GDS, sign-off subset
     - +0.403 (extracted)
     - 0
     - +0.039 (ff)
     - 0
     - 0
     - 97,999 cells, 1.02 mm2
   * - r17
     - routed, GDS, sign-off subset, RTL of a81f7d4
     - +0.562 (extracted)
     - 0
     - +0.084 (ff)
     - 0
     - 0
     - 101,313 cells, 1.03 mm2
   * - r18
     - routed with the repair stage, GDS, sign-off timing subset
     - +0.543 (extracted)
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 97,555 cells, 1.01 mm2
   * - r19
     - as r18 with clock leaves upsized, GDS, whole sign-off
     - +0.543 (extracted)
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 97,565 cells, 1.01 mm2
   * - r20
     - as r19 with leaves kept off the macros, GDS, sign-off timing checks
     - +0.328 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 1.01 mm2
   * - r21
     - r20's flow from a clean checkout, ``make signoff`` end to end
     - +0.328 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 97,955 cells, 1.02 mm2
   * - r22
     - slow tree nets split in the repair stage, GDS, sign-off timing checks
     - +0.305 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0
     - 98,426 cells, 1.02 mm2
   * - r23
     - r22's commit from a clean checkout, whole sign-off
     - +0.305 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0
     - 98,426 cells, 1.02 mm2
   * - r24
     - split threshold 0.40 ns and balance, routed (trial, not kept)
     - +0.197 (flow's extraction)
     - 0
     - -0.033 (flow's extraction)
     - 0
     - 0
     - not measured
   * - r25
     - balance after the splits, GDS (trial, not kept)
     - +0.226 (flow's extraction)
     - 0
     - +0.098 (flow's extraction)
     - 0
     - 0
     - 98,534 cells, 1.02 mm2
   * - r26
     - as r25 with no split behind a delay cell, GDS, sign-off timing checks
     - +0.268 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - 0
     - 98,867 cells, 1.02 mm2
   * - r27
     - edge tiers at 2,820 x 1,880 um, placement and global-route estimate
     - +0.096 (placement)
     - 0
     - -
     - 39% of the die over 100%, 117,633 tracks short
     - -
     - 54.6% of the core less macros
   * - r28
     - three tiers at 2,820 x 1,880 um, as r27
     - +0.306 (placement)
     - 0
     - -
     - 30% over 100%, 78,282 tracks short
     - -
     - 53.6%
   * - r29
     - split stacks at 2,820 x 1,880 um, as r27
     - -0.363 (placement)
     - -2.026
     - -
     - 38% over 100%, 108,971 tracks short
     - -
     - 55.2%
   * - r30
     - three tiers at 3,000 x 2,000 and 3,200 x 2,133 um, densities 0.62 to 0.36, and the spectrum band at 3,200 um
     - -0.006 to +0.500 (placement)
     - 0 or -0.006
     - -
     - 4% to 15% over 100%, at best 6,434 tracks short
     - -
     - 28.7% to 39.0%
   * - r31
     - three tiers at 3,300 x 2,200 um, density 0.38, placement, then routed to GDS
     - +0.363 (placement)
     - 0
     - -
     - will route, 3% over 100%, 867 tracks short
     - -
     - 25.8%
   * - r32
     - r31 with the capture placement and the feedthrough pins in the upper band, GDS, sign-off timing and layout groups
     - +0.136 (flow's extraction)
     - 0
     - +0.098 (flow's extraction); slack group passes at sign-off
     - 0
     - 0
     - about 26%
   * - r34 to r36
     - port buffers, antenna repair by diodes alone (r34, r35) or bridges first (r36), stopped in the repair stage's reroutes
     - -
     - -
     - -
     - -
     - 15 to 29 left after 20 minutes
     - -
   * - r37
     - r34's placement with r32's antenna repair, stopped in the repair stage's first reroute
     - +0.169 before repair (flow's extraction)
     - 0
     - +0.097 before repair
     - 0
     - 25 to 42 left after 10 minutes
     - -
   * - r38
     - CI build of 8f1a944 (r32's flow) on a clean clone, sign-off's power, IR, DRC, LVS, placement and macros groups
     - +0.136 (flow's extraction)
     - 0
     - +0.098 (flow's extraction)
     - 0
     - 0
     - 1.05 mm2 of cells; 261 mW, IR drop 0.73%
   * - r39
     - repair stage; core_clk tree with a gate and its buffer as two stages
     - +0.052 (flow's extraction)
     - 0
     - +0.103 (flow's extraction)
     - 0
     - 0
     - core_clk 5.34 ns insertion, 0.84 ns skew (repair-stage extraction)
   * - r40
     - repair stage; core_clk branches over 400 um on clkbuf_16
     - -0.430 (flow's extraction)
     - -
     - -0.181 (flow's extraction)
     - 0
     - 0
     - core_clk 6.15 ns insertion, 1.47 ns skew (repair-stage extraction)
   * - r41
     - global route; the tree builder on core_clk (stopped)
     - -
     - -
     - -
     - -
     - -
     - core_clk trees 4.03 ns apart by the builder
   * - r42
     - repair stage; r32's tree, the placement's delay cells out before the balance on global-route wires (stopped)
     - -0.136 (flow's extraction)
     - -
     - +0.100 (flow's extraction)
     - 0
     - -
     - core_clk balanced toward 5.055 ns against 5.073 on r32
   * - r43
     - sign-off's antenna, electrical, clocks, slack and routing groups; cut blocks under SRAM inputs, port buffers
     - +0.105 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0
     - antenna and port buffers pass; 0.85 ns edge at two trk_out ports
   * - r44
     - sign-off's electrical and antenna groups; a second shift repair round
     - +0.298 (flow's extraction)
     - 0
     - +0.099 (flow's extraction)
     - 0
     - 0
     - electrical and antenna pass
   * - r45
     - repair stage; clock gates among their registers, scan delays kept, trk_clk hop repeater
     - +0.162 (flow's extraction)
     - -
     - +0.105 (flow's extraction)
     - 0
     - 0
     - core_clk 7.85 ns insertion (repair-stage extraction); not kept
   * - r46
     - repair stage; as r45 without the hop repeater
     - +0.054 (flow's extraction)
     - -
     - +0.105 (flow's extraction)
     - 0
     - 0
     - core_clk never balanced, 3 slew misses left; not kept
   * - r47
     - make signoff on a clean checkout of 9b1bd8c: SIGNOFF OPEN, 27 passed, clocks and goals open
     - +0.105 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0
     - 1.06 mm2 of cells; 261.6 mW, IR drop 0.73%; core_clk 5.28 ns insertion, 0.85 ns skew
   * - r48
     - repair stage; clock gates among their registers only (after r47)
     - +0.204 (flow's extraction)
     - -
     - +0.106 (flow's extraction)
     - 0
     - 0
     - shift setup -0.369 ns, 2 func slew misses left; not kept
   * - r49
     - repair stage; scan-branch delay cells kept from repair only (after r47)
     - +0.593 (flow's extraction)
     - -
     - +0.127 (flow's extraction)
     - 0
     - 0
     - core_clk never balanced, 3 slew misses left in each mode; not kept
   * - r50
     - sign-off's clocks, electrical and slack groups; a clkbuf_16 among each slow leaf's registers and two delay cells on the register port's scan branch, after the repair stage's rounds (on r47's global route)
     - +0.110
     - -
     - +0.090
     - 0
     - 0
     - clocks passed (tt clock-pin slew 132.9 ps, ``scan_clk`` port skew 0.450 ns); flow's report -0.049 ns; not kept
   * - r51
     - the same groups; the slow leaf's driver moved toward its registers, and delay cells for the port's 38 registers (on r47's global route)
     - +0.267
     - -
     - +0.094
     - 0
     - 0
     - clocks passed (125.9 ps, 0.384 ns); core_clk insertion 5.494 ns and skew 1.061 ns on the own check; kept
   * - r52
     - repair stage; the clock gate moved with its buffer (on r47's global route)
     - +0.208 (flow's extraction)
     - -
     - +0.099 (flow's extraction)
     - 0
     - 0
     - 1.57 ns edge at ``u_gate_ctrl``'s clock pin, 4 slew misses left; not kept
   * - r53
     - repair stage; the netlist of review DR32 (62,148 cells) through the whole flow of 9218360
     - -5.597 (flow's extraction)
     - -40.607
     - +0.096 (flow's extraction)
     - 0
     - 0
     - balanced toward 8.473 ns after an antenna diode on an inverted tree net; not kept
   * - r53b
     - sign-off's clocks, slack, electrical, antenna and routing groups; diodes left out of the balance
     - -0.704 (``shift``)
     - -2.785
     - +0.110
     - 0
     - 0
     - ``fe_data`` capture setup and port skew 1.220 ns in ``shift``; not kept
   * - r53c
     - nine sign-off groups; delay cells on the ``fe_clk`` mux's scan branch as well
     - +0.100
     - 0
     - +0.110
     - 0
     - 0
     - every group passed; core_clk 5.348 and 0.790 ns on the own check; kept
   * - r54
     - whole sign-off, own checks and equivalence from a clean checkout of 9218360
     - +0.267
     - 0
     - +0.094
     - 0
     - 0
     - SIGNOFF OPEN, 28 passed, the die-area goal open; core_clk 5.494 and 1.061 ns on the own check
   * - r55
     - whole sign-off, own checks and equivalence from a clean checkout of 79e3987 (release 1.1)
     - +0.100
     - 0
     - +0.110
     - 0
     - 0
     - SIGNOFF OPEN, 28 passed, the die-area goal open; core_clk 5.348 and 0.790 ns on the own check
   * - r56
     - flow to GDS from r55's floorplan, clock gates copied; clocks, slack and electrical of sign-off
     - +0.165
     - 0
     - +0.103
     - 0
     - 0
     - clocks group failed (scan_clk port skew 1.447 ns); core_clk 4.543 and 0.819 ns on the own check at sign-off
   * - r57
     - flow to GDS from r55's floorplan, packed clusters and an odd trunk
     - +0.357
     - 0
     - -
     - 0
     - 0
     - core_clk 4.611 and 1.205 ns on the repair stage's extraction
   * - r58
     - flow to GDS, H-tree top of depth 6
     - +0.269
     - 0
     - +0.121
     - 0
     - 0
     - core_clk 4.417 and 0.663 ns on the repair stage's extraction
   * - r58c
     - flow to GDS, H-tree top of depth 5; clocks, slack and electrical of sign-off
     - +0.143
     - 0
     - +0.123
     - 0
     - 0
     - sign-off setup +0.006 ns; core_clk 4.424 and 0.656 ns on the own check at sign-off
   * - r59
     - tree and route from r56's placement, finer balance steps
     - -1.636
     - -9.149
     - +0.104
     - 0
     - 0
     - core_clk 4.303 and 0.310 ns on the repair stage's extraction; setup lost to the routed balance
   * - r60
     - tree and route from r58c's placement, finer steps, inverting trunk; clocks, slack and electrical of sign-off
     - +0.589
     - 0
     - +0.124
     - 0
     - 0
     - core_clk 4.498 and 0.357 ns on the own check at sign-off
   * - r61
     - r60 with the H-tree over the branches' box; slack and electrical of sign-off
     - +0.392
     - 0
     - +0.118
     - 0
     - 0
     - electrical failed on two pins at 0.5056 ns; core_clk 4.416 and 0.526 ns on the own check at sign-off
   * - r61b
     - route from r61's global route, repairs under 0.48 ns; electrical of sign-off
     - +0.392
     - 0
     - +0.122
     - 0
     - 0
     - electrical passed; core_clk 4.122 and 0.313 ns on the repair stage's extraction
   * - r62
     - whole sign-off, own checks and equivalence from a clean checkout of da21e0e (release 1.2)
     - +0.341
     - 0
     - +0.100
     - 0
     - 0
     - SIGNOFF OPEN, 28 passed, the die-area goal open; core_clk 4.438 and 0.521 ns on the own check
   * - r63
     - r28's arrangement (2,820 x 1,880 um) placed again; the flow's global route with congestion allowed
     - +0.342
     - 0
     - -
     - 53,958
     - -
     - 56.4%; 60,717 tracks over, worst 364% in the ping-pong's channels; the tree stage found no place for the capture flops
   * - r64
     - ping-pong in the north row, 3,000 x 2,000 um; placement, trees, global route
     - +0.383
     - 0
     - -
     - 3,011
     - -
     - 40.8%; 1,036 nets across the south tier against 958 tracks, in its gaps
   * - r65
     - ping-pong in the middle band, channels from the plan, 3,224 x 2,149 um; routed; clocks, slack, electrical of sign-off
     - +0.088
     - 0
     - +0.118
     - 0
     - 0
     - 29.5%; clocks failed on 4 clock pins at 157.6 ps (tt); core_clk 4.390 and 0.506 ns on the own check at sign-off
   * - r65b
     - r65 with its gaps kept for wires and both feedthrough stages in the middle; global route
     - -
     - -
     - -
     - 663
     - -
     - overflow round the ping-pong's lower channel; not taken further
   * - r66
     - ping-pong in the north row, 3,060 x 2,040 um; routed
     - -1.355
     - -8.892
     - +0.120
     - 0
     - 0
     - 37.0%; a lane multiplier placed down a tier gap (-1.36 ns) and shift hold cells on trk_in (trk_clk -2.93 ns)
   * - r67
     - r66 with the tier gaps kept for wires; routed
     - +0.115
     - 0
     - +0.113
     - 0
     - 0
     - 37.2%; repair stage converged, core_clk 3.788 and 0.303 ns on its extraction; trk_clk -2.151 ns (first stages at the east end)
   * - r69
     - r67 with the feedthrough flops beside their pins; routed
     - +0.302
     - 0
     - +0.107
     - 0
     - 0
     - 37.2%; core_clk 3.664 and 0.310 ns on the repair stage's extraction; trk_clk -4.377 ns from shift hold cells on trk_in
   * - r70
     - r69 with the tree stage's shift hold repair off the functional inputs; routed
     - +0.359
     - 0
     - +0.098
     - 0
     - 0
     - 37.2%; tree-stage shift hold cells 628 to 31; trk_clk -3.310 ns
   * - r71
     - r70 with both feedthrough stages in the middle of the upper band; routed
     - -0.344
     - -0.725
     - +0.109
     - 3
     - 0
     - 37.2%; core_clk 3.674 and 0.306 ns on the repair stage's extraction; trk_clk -0.960 ns; tag_time into the snapshot registers -0.344 ns
   * - r72
     - r65's arrangement with both feedthrough stages in the middle, leaf limit 0.19 ns; repair stage
     - -0.205
     - -
     - -
     - 28
     - -
     - stopped: the repair stage's detailed route still cleared 5 to 15 violations after 197 passes
   * - r73
     - r71's global route, core_clk registers 0.8 ns after the mean in shift; routed
     - -0.344
     - -0.727
     - as r71
     - 3
     - 0
     - 197 shift hold cells against 92; trk_clk -0.960 ns as r71
   * - r74
     - r71 with the trk_clk mux among the feedthrough's registers; routed; clocks, slack, electrical of sign-off
     - +0.138
     - 0
     - +0.113
     - 0
     - 0
     - 37.2%; slack and electrical passed, clocks failed (tt clock-pin slew 183.0 ps, shift port skew 1.872 ns); core_clk 3.867 and 0.382 ns on the own check at sign-off
   * - r75
     - r74's global route, feedthrough registers to the mean in shift, leaf limit 0.19 ns; routed; clocks, slack, electrical of sign-off
     - +0.133
     - 0
     - +0.113
     - 0
     - 0
     - 37.2%; slack and electrical passed, clocks failed only on six clock pins at 183.0 ps (tt); shift port skew 0.257 ns; core_clk 3.878 and 0.394 ns on the own check at sign-off
   * - r76
     - r75's global route, gate copies' registers moved toward the copy (0.040 pF); routed; clocks, slack, electrical of sign-off
     - +0.123
     - 0
     - +0.113
     - 0
     - 0
     - 37.2%; clocks failed on two key store pins at 153.5 ps (tt), which legalization left in place
   * - r77
     - the flow from the floorplan with the arrangement by default, its settings file and the scan_en step; routed; clocks, slack, electrical of sign-off
     - +0.048
     - 0
     - +0.110
     - 0
     - 0
     - 37.2%; floorplan check passed every item; sign-off setup +0.119 ns; clocks failed on two pins at 164.5 ps
   * - r78
     - r77's global route, registers moved toward 0.030 pF; routed; clocks, slack, electrical of sign-off
     - -0.062
     - -0.116
     - +0.110
     - 0
     - 0
     - 90 nets' registers moved; sign-off setup +0.116 ns (tag_time read 0.19 ns higher there); clocks failed at 160.2 ps
   * - r79
     - r77's global route, a second gate copy on the same clock; routed
     - +0.054
     - 0
     - +0.102
     - 0
     - 0
     - two copies behind one balance delay cell: 0.64 ns edges, core_clk skew 0.803 ns; not judged by sign-off
   * - r80
     - r77's global route, a clkbuf_8 behind a gate copy whose leaf exceeds 0.040 pF; routed; clocks, slack, electrical of sign-off
     - +0.253
     - 0
     - +0.110
     - 0
     - 0
     - 37.2%; clocks, slack (+0.113), electrical passed; tt clock pin 144.9 ps; core_clk 3.889 and 0.396 ns, trk_clk 0.014, fe_clk 0.748 ns, capture spread 0.004 ns on the own checks at sign-off
   * - r81
     - whole sign-off, own checks and equivalence from a clean checkout of d3f8f76 (release 1.3)
     - +0.113
     - 0
     - +0.092
     - 0
     - 0
     - SIGNOFF OPEN, 28 passed, the die-area goal open (6.35 mm2); 37.2%; core_clk 3.889 and 0.396 ns on the own check; power 277.5 mW, IR 0.650%
   * - r82
     - make signoff on a clean checkout of 7ba4ade (the reset change); global route
     - -
     - -
     - -
     - 4,845
     - -
     - stopped at global route (GRT-0232): scan_en rebuilt as a 10-stage tree behind a bufbuf_8
   * - r83
     - r82 with bufbuf taken as a buffer; global route
     - -
     - -
     - -
     - over (GRT-0116)
     - -
     - 229 nets across the west inset of the upper tier against 234 tracks, 213 repair buffers in it
   * - r84
     - r83 with hard blockages over the insets beside the wide macros; routed; clocks, slack, electrical of sign-off
     - +0.030
     - 0
     - +0.118
     - 2
     - 0
     - 37.5%; clocks and electrical passed, slack failed: setup -0.104 ns at tag_time[37]
   * - r85
     - r84 with the tag registers beside their pins; clock tree
     - -
     - -
     - -
     - -
     - -
     - stopped at the clock tree step: no free place beside the fe_clk mux for the capture drivers; not kept
   * - r86
     - r84's global route, input-port leaves delayed toward the mean (0d07dbf); routed; clocks, slack, electrical of sign-off
     - +0.232
     - 0
     - +0.113
     - 2
     - 0
     - 37.5%; clocks, slack (+0.059), electrical passed; core_clk 4.027 and 0.497 ns on the own check at sign-off
   * - r87
     - r86 with three inverters a part of the H-tree; repair stage
     - -4.236
     - -
     - +0.111
     - -
     - -
     - H-tree depth 3, balance toward 3.882 ns, repair stage ended 4.2 ns short; not kept
   * - r88
     - make signoff on a clean checkout of 0d07dbf (r86's layout); stopped in DRC
     - +0.232
     - 0
     - +0.113
     - 2
     - 0
     - placement (taps: 5 cells on untapped wells at the inset ends) and lvs (VDD in 4 pieces) failed; 24 other groups passed
   * - r89
     - rows cut before the taps; global route
     - -
     - -
     - -
     - 1
     - -
     - taps passed on the early run; core_clk 4.08 to 4.83 ns at global route; not kept
   * - r90
     - taps at the inset ends with the floorplan (69fbf1d); make signoff on a clean checkout, stopped after the flow
     - -0.408
     - -
     - -
     - -
     - 0
     - early run passed its tap item; core_clk skew 0.602 ns, latest 4.146 ns on the flow's report; not kept
   * - r91
     - taps at the inset ends before detailed placement (f374644); make signoff on a clean checkout, stopped after the flow
     - -1.618
     - -14.800
     - +0.103
     - 0
     - 0
     - early run passed its tap item; core_clk skew 0.678 ns on the flow's report; not kept
   * - r92
     - the flow of 5f16564 (r86's layout again); routed
     - +0.232
     - 0
     - +0.113
     - 2
     - 0
     - 37.5%; the same layout as r86 (101,210 cells after placement, the same delayed leaves); check-routed and check-floorplan passed, early run open on its tap item (listed)
   * - r93
     - r92's placement with taps in the eight row pieces at the inset ends, added after the placement stage; routed
     - -1.619
     - -10.636
     - +0.109
     - 2
     - -
     - the tree, the routes and the repairs all came out differently (repair stage from -0.888 ns); not kept
   * - r94
     - r92's placement; taps at the inset ends on the routed layout and the core_clk root mux at drive 8 (fcbb80e); routed; clocks, slack, electrical, placement, lvs of sign-off
     - +0.234
     - 0
     - +0.112
     - 2
     - 0
     - 37.5%; sign-off setup +0.066 (tag_time[37]), hold +0.067 ns, placement's tap item and LVS passed; core_clk 3.949 and 0.501 ns on the own check at sign-off; make equiv passed (85 s)
   * - r95
     - make signoff on a clean checkout of 3842109 (release 1.4); whole sign-off
     - +0.234
     - 0
     - +0.112
     - 2
     - 0
     - 37.5%; SIGNOFF OPEN, 28 groups passed, only the die-area goal open; setup +0.066, hold +0.067 ns at sign-off; core_clk 3.949 ns; make equiv proved; the own checks failed only on the utilization start value

   * - r96
     - make signoff on a clean checkout of 8712ee5 (the register port's command copy); whole sign-off
     - +0.486
     - 0
     - +0.081
     - 0
     - 0
     - 37.7%; SIGNOFF FAIL: tap item (a clock gate copy 22.08 um from a tap) and slew (0.556 ns at a delay cell); core_clk 4.598 and 0.670 ns on the own check; make equiv inconclusive on the routed netlist
   * - r97
     - r96's placement, H-tree halved to parts of at most 800 um (0e3980f); stopped in the repairs
     - -
     - -
     - -
     - -
     - -
     - H-tree depth 3, eleven stages, balance aimed at 3.988 ns (3.760 on r96); the inset taps found no free site at a piece's west end; not kept
   * - r98
     - r96's placement, inset taps in the last func repair and a late tree split at 0.36 ns; routed
     - +0.285
     - 0
     - +0.071
     - 0
     - 0
     - six nets split, flow skew 0.937 ns (0.479 without); not kept
   * - r99
     - r96's placement, late split by the rounds' rule (acec351); routed; placement, parasitics, electrical, slack, clocks of sign-off
     - +0.474
     - 0
     - +0.088
     - 0
     - 0
     - tap item passed; slew 0.554 ns at core_clk_delay_2261/A
   * - r100
     - as r99, the split's new driver half way to its loads; the same sign-off groups
     - -
     - -
     - -
     - 0
     - 0
     - slew 0.528 ns at the same pin
   * - r101
     - r96's placement, the slowest load of each slow tree net met half way; the same sign-off groups and the own clock check
     - +0.479
     - 0
     - +0.085
     - 0
     - 0
     - slew 0.522 ns at the new repeater's input; sign-off setup +0.406, hold +0.074 ns; core_clk 4.602 and 0.714 ns on the own check
   * - r102
     - make signoff on a clean checkout of 0051ca3 (split, then far loads at 0.36 ns); stopped in the shift repairs
     - -
     - -
     - -
     - -
     - -
     - six loads met half way moved tree cells and left 0.64 to 0.66 ns edges on the flow's extraction; not kept
   * - r103
     - make signoff on a clean checkout of adeeebc (r101's repairs); whole sign-off
     - +0.479
     - 0
     - +0.085
     - 0
     - 0
     - 37.7%; SIGNOFF OPEN, 27 groups passed, open the listed slew item (0.522 ns) and the die-area goal; sign-off setup +0.406, hold +0.074 ns; core_clk 4.602 and 0.714 ns on the own check (listed); make equiv inconclusive (listed)
   * - r104
     - r103's checkout, macro test with a 20 um margin (new placement); routed after the walk fix of 01218ba
     - -
     - -
     - -
     - -
     - -
     - H-tree depth 4; latest 4.594 ns, spread 0.761 ns on the router's extraction, behind a far-load repeater; not kept
   * - r105
     - as r104, every bottom-up level on one side of each macro; routed
     - -
     - -
     - -
     - -
     - -
     - eleven stages below the trunk; latest 4.412 ns, spread 0.624 ns; not kept
   * - r106
     - fd457fd and 01218ba on r103's tree (the command copy's gate whole, new placement); routed
     - -
     - -
     - -
     - -
     - -
     - H-tree depth 2, routed balance toward 4.984 ns; latest 5.065 ns, spread 0.727 ns; make equiv proved both steps in 96 s
   * - r107
     - r106's placement, H-tree nodes off the macros (58566c1); routed
     - -
     - -
     - -
     - -
     - -
     - 330 chains taken out by the trim; latest 4.247 ns, spread 0.538 ns
   * - r108
     - r107 with chains shortened by their excess; routed
     - -
     - -
     - -
     - -
     - -
     - latest 4.133 ns, spread 0.457 ns, behind leaf buffers added after the balance
   * - r109
     - r108 with the leaf moves before the trim; routed
     - -
     - -
     - -
     - -
     - -
     - latest 4.175 ns, spread 0.410 ns
   * - r110
     - r109 with light chain heads taken out (28c6201); routed
     - -
     - -
     - -
     - -
     - -
     - latest 4.040 ns, spread 0.338 ns; last func repair setup +0.219, hold +0.094 ns
   * - r111
     - make signoff on a clean checkout of 28c6201 (r110's layout byte for byte); whole sign-off
     - +0.304
     - 0
     - +0.119
     - 0
     - 0
     - 37.7%; SIGNOFF FAIL only on the two pending slew rows that no longer failed (worst slew 0.428 ns); sign-off setup +0.288, hold +0.095 ns; core_clk 4.178 and 0.368 ns on the own check; make equiv proved in 75 s
   * - r112
     - make signoff on a clean checkout of d835168 (release 1.5); whole sign-off
     - +0.304
     - 0
     - +0.119
     - 0
     - 0
     - 37.7%; final DEF r111's byte for byte; SIGNOFF OPEN, 28 groups passed, open the die-area goal; sign-off setup +0.288, hold +0.095 ns, slew 0.428 ns at most; core_clk 4.178 ns (listed) and 0.368 ns on the own check; make equiv proved in 93 s; make views 9,486 checks passed
   * - r113
     - the flow of release 1.5 on the mended RTL (3b26b63); GDS, sign-off's parasitics, clocks, slack and electrical groups
     - +0.426 (sign-off)
     - -
     - +0.101 (sign-off)
     - -
     - -
     - core_clk 4.288 ns, skew 0.656 ns on the own check; slew 0.536 ns under one split tree net and 151.5 ps at two clock pins at tt; flow's reports not read; the layout the later trials start from
   * - r114
     - r113 with an inverting mux2i_4 at the core_clk root; GDS
     - -
     - -
     - -
     - -
     - -
     - core_clk 4.852 ns, skew 1.027 ns on the own check (ten stages with buffers at the top nodes, two late half-way repeaters); not kept as it stood
   * - r115
     - tree trials at the tree stage on r113's placement (up to three inverters a part, 4 and 6, a 0.25 pF branch load, a clkinv_8 trunk, no mux2i)
     - -
     - -
     - -
     - -
     - -
     - latest register of the first balancing pass 3.247 ns with three inverters a part, against 3.554 for release 1.5's tree; three kept
   * - r116
     - three inverters a part with the mux2i_4 (6908cc5); GDS, sign-off's placement, parasitics, slack, clocks and electrical groups
     - +0.596 (sign-off)
     - 0
     - +0.106 (sign-off)
     - -
     - -
     - core_clk 3.730 ns, skew 0.437 ns on the own check; electrical failed, 0.559 ns at the mux output; make equiv proved in 66 s
   * - r117
     - r116 with the slow corner of the repairs after routing from OpenROAD's extraction of a DEF
     - -
     - -
     - -
     - -
     - -
     - stopped in the repairs after routing: the balance aimed at 3.871 ns behind untrimmed delay chains; not kept
   * - r118
     - a clkinv_8 trunk behind the inverting mux; GDS
     - -
     - -
     - -
     - -
     - -
     - core_clk 4.275 ns, skew 0.905 ns on the own check: the trunk made a clkinv_16 again by the leaf rule, and a repeater in front of a delay chain's head; not kept
   * - r119
     - the trunk skipped by the leaf rule and a chain head as the late half-way buffer (282d188), from r118's global route; GDS, sign-off's placement, electrical, parasitics, slack and clocks groups
     - +0.459 (sign-off)
     - 0
     - +0.112 (sign-off)
     - -
     - -
     - all five groups passed; core_clk 3.876 ns, skew 0.402 ns on the own check; make equiv proved
   * - r120
     - make signoff on a clean checkout of 1ab7546 (release 1.6); whole sign-off
     - +0.459 (sign-off)
     - 0
     - +0.112 (sign-off)
     - 0
     - 0
     - 37.6%; SIGNOFF OPEN, 28 groups passed, open the die-area goal; slew 0.426 ns at most, clock pins 142.3 ps at tt; core_clk 3.876 ns and 0.402 ns on the own check; make equiv proved in 65 s; make views 9,486 checks passed; CI on 04f2085 exit 0 in 793 s (early run OPEN only on the listed tap item, 5 cells)

Records: ``r01_first_synthesis.rst``, ``r02_two_lane_placements.rst``,
``r03_bands_150.rst``, ``r04_bands_195.rst``, ``r05_bands_120.rst``,
``r06_repair_on_150.rst``, ``r07_density_050.rst``, ``r08_band_b_195.rst``, ``r09_repipelined_placement.rst``,
``r10_clock_trees.rst``, ``r11_scan_and_shift.rst``,
``r12_route_to_gds.rst`` and ``r12_first_signoff.rst``, ``r13_slew_repairs.rst``
(r13 and r14), ``r15_reg_clk_and_trunk.rst``, ``r16_final.rst`` and
``r17_current_rtl.rst``, ``r18_eco_after_route.rst`` and
``r19_whole_signoff.rst`` (r19 and r20, with ``r19_signoff_excerpt.txt``),
``r21_clean_checkout.rst`` (with ``r21_signoff_excerpt.txt``),
``r22_tree_net_split.rst`` (r22 to r26, with ``r23_signoff_excerpt.txt``),
``r27_outline_attempts.rst`` (r27 to r31, with the density and congestion
pictures of each attempt), ``r32_chosen_outline.rst`` (r32 to r38, with
``r32_signoff_excerpt.txt`` and ``r38_signoff_excerpt.txt``),
``r39_clock_tree_attempts.rst`` (r39 to r42), ``r43_closing_fixes.rst``
(r43 to r46, r48 and r49), ``r47_release.rst`` (with ``r47_signoff_excerpt.txt``),
``r50_clock_eco.rst`` (r50 to r52), ``r53_result_clear.rst`` (r53 to
r53c), ``r54_release.rst`` (r54 and r55, with ``r55_signoff_excerpt.txt``),
``r56_core_clk_tree.rst`` (r56 to r62, the budget, the attempts and the tree
report), ``r62_release.rst`` (with ``r62_signoff_excerpt.txt``) and
``r63_channel_plan.rst`` (r63 to r75, the channel plan's counts and the
outline candidates, with their pictures), ``r76_leaf_buffer.rst`` (r76
to r80, the last clock pins at the least outline), ``r81_release.rst``
(with ``r81_signoff_excerpt.txt``), ``r82_reset_crossings.rst`` (r82 to
r92, the layout of the reset change), ``r93_inset_taps_and_clock_root.rst``
(r93 and r94, the taps at the inset ends and the ``core_clk`` root mux) and
``r95_release.rst`` (with ``r95_signoff_excerpt.txt``, and the CI,
bench and mutants runs after the release, with the top-level bench change
of 084e5a2 and its revert), ``r96_register_command.rst`` (r96 to r103,
the layout of the register port's command copy, with
``r103_signoff_excerpt.txt``), ``r104_tree_and_proof.rst`` (r104 to
r112, the ``core_clk`` tree and the proof of the routed netlist, release
1.5, with ``r112_signoff_excerpt.txt``) and ``r113_core_clk_tree.rst``
(r113 to r120, the mended register port and the faster ``core_clk`` tree,
release 1.6, with ``r120_signoff_excerpt.txt``).
The pictures ``layout.png``, ``density.png`` and ``congestion.png`` show
the routed layout of r120 (``flow/images.tcl``, as ``make run-images`` runs
it), and ``signoff.csv`` holds the main figures of r120's whole sign-off.
For r113 to r119 the WNS and hold columns give sign-off's slack group where
it was run on the trial's layout, and a dash where the flow's reports were
not read; r113 to r119 ran the flow from r113's placement.
For r56 to r61b, WNS and hold are the flow's on its final extraction, and the
sign-off groups named were run alone on the run's layout with an output
folder of their own.