r27 to r31: the outline of 2,820 x 1,880 um and the least outline that routes
==========================================================================

The specification asks for a 3:2 outline at 55% starting utilization. With
the cells of the frozen design after routing (1.021 mm2, r23) and the 14
SRAMs (3.446 mm2) that is a core of about 2,820 x 1,880 um, against
3,601.80 x 2,401.76 um until r26. Each arrangement below was written as a
file in ``flow/arrangements/`` before it ran, placed with the frozen netlist
(62,399 cells), and judged on the placement: slow-corner setup on estimated
wires, the router's global-route estimate (``make routability``), and the
density and congestion pictures (``rNN_density.png``, ``rNN_congestion.png``).
For scale, the same estimate on r26's placement said "will route, but
crowded", 1% of the die over 100% and 1,240 tracks short.

Why the goal outline is hard
----------------------------

No signal crosses an SRAM on met1 to met4 (the kit's LEF blocks met4 over
the whole array), so every wire to a macro runs in a channel or gap. Ten of
the fourteen macros use both ports, and a port's data pins sit on the
macro's south face (port 0) or north face (port 1), so each of those needs a
channel on both faces. The macro widths add up to 8,295 um. Three tiers
across a 2,820 um core hold at most 8,460 um, 165 um short of even 10 um
gaps, so at least one tier must hold four 32x512 macros (2,732 um) with
gaps of 17.5 um, and the rest goes into stacks in a band. Four tiers would
leave 232 um of height for every channel together.

Attempts at 2,820 x 1,880 um
-----------------------------

r27, edge tiers (``edge_tiers.tcl``). Lane 1 and lane 2 banks in a tier
along the north edge and lane 0 banks and the spectrum along the south
edge, read ports to the middle band, write ports to 40 um channels at the
die edges. The ping-pong, keystream and chunk pairs stand as three stacks
in the middle of the band. The stacks wall the band into a west and an east
region of about 660 um each, which both packed to the placement density,
and the channel over the ping-pong stack carried the lanes' cross traffic.

r28, three tiers (``three_tiers.tcl``). The keystream and chunks along the
north edge with their unused ports outward (8 um for the tie-offs), the two
wide tiers below, the ping-pong in the 500 um band between them. No wall
in the band, but the 100 um band under the north row and both edge
channels carried each tier's far port through 17.5 um gaps.

r29, split stacks (``split_stacks.tcl``). As r27 with 50 um edge channels
and the stacks 16% of the width in from each side, so that logic runs
between them. It moved the crowding to the stacks' edges and lost 0.36 ns
of setup on lane paths round them.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Core (um)
     - Utilization
     - Setup (ns)
     - Die over 100%
     - Tracks short
     - Tightest place
   * - r27
     - edge tiers
     - 2,820 x 1,880
     - 54.6%
     - +0.096
     - 39%
     - 117,633
     - 716%
   * - r28
     - three tiers
     - 2,820 x 1,880
     - 53.6%
     - +0.306
     - 30%
     - 78,282
     - 506%
   * - r29
     - split stacks
     - 2,820 x 1,880
     - 55.2%
     - -0.363
     - 38%
     - 108,971
     - 683%

The router stopped on each: "The design is not likely to route". None was
taken further. The three tiers of r28 were the least crowded, so the
larger outlines grew that arrangement.

Larger outlines
---------------

``tiers.tcl`` is r28's arrangement with the heights shared out by the
outline (8% of the free height to the south channel, 24% to the upper band,
the rest to the middle band) and the tier gaps growing with the width.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Placement density
     - Utilization
     - Setup (ns)
     - Die over 100%
     - Tracks short
     - Router's estimate
   * - r30
     - 3,000 x 2,000
     - 0.62
     - 38.1%
     - +0.459
     - 10%
     - 32,191
     - not likely to route
   * - r30
     - 3,000 x 2,000
     - 0.50
     - 39.0%
     - +0.155
     - 15%
     - 40,026
     - not likely to route
   * - r30
     - 3,200 x 2,133
     - 0.62
     - 28.7%
     - +0.346
     - 6%
     - 15,089
     - not likely to route
   * - r30
     - 3,200 x 2,133
     - 0.42
     - 28.8%
     - +0.500
     - 4%
     - 6,434
     - not likely to route
   * - r30
     - 3,200 x 2,133
     - 0.36
     - 29.4%
     - +0.312
     - 4%
     - 7,550
     - not likely to route
   * - r30, spectrum band
     - 3,200 x 2,133
     - 0.43
     - 28.8%
     - -0.006
     - 5%
     - 9,370
     - not likely to route
   * - r31
     - 3,300 x 2,200
     - 0.38
     - 25.8%
     - +0.363
     - 3%
     - 867
     - will route

At 0.62 the placer packed the cells into the centre of the middle band and
the north column and left the rest of the bands empty (``r30_3200_density.png``),
so the larger outlines place at a density near their utilization plus a
margin. At 3,200 x 2,133 um the crowding sat in the gap between the two
spectrum macros, where port 1 for lanes 1 and 2 leaves the south channel, and
in the upper band under the keystream. Moving the spectrum into the middle
band (``spectrum_band.tcl``) made a wall again and was worse. r31 at 3,300 x
2,200 um (die 3,320.28 x 2,222.24 um, 7.38 mm2 against 8.78) is the least
outline tried that the router expects to route, so it becomes the outline.

What limits the outline is the channel traffic of the dual-port macros, not
the cell area: at 3,300 x 2,200 um the cells fill about 26% of the core less
the macros after placement, against the 55% that the specification asks
for. The 55% target stays missed and listed in signoff/pending with these
figures.

Not checked here: clock trees, routing and timing after routing of the
attempts, which never went past placement.
