# Carnarvon-ACE

Carnarvon-ACE is the E6 authenticated-code acquisition engine of a Galileo
commercial-service timing receiver. It captures a snapshot of 4-bit I/Q
baseband from the RF front end, builds the encrypted E6-C pilot and E6-B
data codes of up to 16 satellites from an AES-128 counter-mode keystream,
and searches code phase and Doppler by FFT correlation in three lanes. Hits
leave on a 64-bit valid/ready port. The block is one flat level, `ace`, in
sky130 (`sky130_fd_sc_hd` and 14 of the kit's SRAM macros) at a 102.3 MHz
core clock.

![Routed layout of r62, commit da21e0e](runs/layout.png)

**Status: not signed off.** Release 1.2 is commit da21e0e. `make signoff`
on a clean checkout of it (run r62) gave **SIGNOFF OPEN**: 28 of sign-off's
checks passed, among them setup and hold in both modes, the clocks group,
slew, capacitance and port buffers, antennas, DRC, LVS, power, IR drop,
equivalence, the bench, coverage and mutants. The one open group is the
die-area goal, listed in `signoff/pending`. Release 1.2 rebuilt the
`core_clk` tree (clock gates copied beside their registers, an H-tree top,
balance on routed wires): its skew now meets the own check's 0.6 ns target
(0.521 ns), and its insertion, 4.438 ns, still misses 4.0 ns (run record r56
to r62). The outline is 3,300 x 2,200 um, because the 2,820 x 1,880 um
outline that the specification's 55% utilization asks for did not route
with any of three arrangements (run record r27 to r31). A channel plan,
which sizes the bands and tier gaps from the nets that cross them
(`make channel-cuts`, plan section "Channel plan"), sets the least outline
at 3,060 x 2,040 um with the ping-pong in the north row. On that outline
r75 (flow inputs of commit a9b101b with `SHIFT_INPUTS_LATER=1`,
`ECO_TRK_SCAN_ALIGN=1` and `ECO_LEAF_SLEW=0.19`) routes, meets setup and hold, passes sign-off's slack and electrical
groups, and its `core_clk` tree meets the 4.0 ns insertion (3.878 ns on
sign-off's extraction), but six clock pins miss sign-off's 150 ps slew limit
at tt (183.0 ps), so release 1.2's outline stays until they close (run
record r63 to r75).

### Open

| Item | Measured (r62, commit da21e0e) | Target | Attempts |
|---|---|---|---|
| `core_clk` insertion | 4.438 ns (5.348 on r55) | 4.0 ns | three tree designs in release 1.2 (r56, r58c, r60 and r61; best 4.416 ns on r61), after four in release 1.0 (r39 to r42) |
| Die area (goal) | 7.38 mm2 | at most 5.41 mm2 | three arrangements at the goal outline (r27 to r29); the channel plan's 3,060 x 2,040 um (6.35 mm2) routes and meets setup, six clock pins miss the tt slew limit (r64 to r75; r75 at a9b101b) |
| Starting utilization | 27.2% of the core less macros | 55% | as above |

## RTL freeze and outline

The RTL was frozen at commit a81f7d4. From there on, an RTL change needs a
reason from a report, a review row or a failing test, named in its commit.
One change has come since, for review DR32: the result port's clear now
comes from two `core_clk` flops without a clear of their own, so it asserts
on a clock edge (run record r53, with the testbench rule that failed on the
former clear). The outline is fixed again by
`flow/arrangements/tiers_3300.tcl`, and the plan derives it:

| Item | Width x height | Area |
|---|---|---|
| Die | 3,320.28 x 2,222.24 um | 7.38 mm2 (goal: at most 5.41 mm2) |
| Core (3:2) | 3,300.04 x 2,200.48 um | 7.26 mm2 |
| Macros | 14 SRAMs in three tiers | 3.45 mm2 |
| Cells after placement (r62) | | 27.2% of the core less the macros |

At 55% of the core less the macros, the cells of the frozen design after
routing (1.021 mm2, r23) set a core of about 2,820 x 1,880 um. There, one
tier must hold four 32x512 macros 17.5 um apart, and no wire crosses an
SRAM below met5, so each arrangement left 30 to 39% of the die over the
router's capacity. 3,300 x 2,200 um is the least outline tried that routes
(review DR18).

## Targets and results

Every figure below comes from r62, `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of commit da21e0e (excerpt in `runs/r62_signoff_excerpt.txt`,
record in `runs/r62_release.rst`), unless the source column says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Hypothesis length | at most 12,000 cycles | 11,034 cycles (worst, first after a swap included) | sign-off's bench, r62 |
| Setup, every clock, both modes, ss_100C_1v60 | slack >= 0 | +0.341 ns | sign-off, r62 |
| Hold, both modes, ff_n40C_1v95 | slack >= 0 | +0.100 ns | sign-off, r62 |
| Slew, capacitance, fanout, port buffers | within the limits | pass | sign-off, r62 |
| Clock-pin edge at tt_025C_1v80 | at most 150 ps | 133.4 ps at most | sign-off, r62 |
| `scan_clk` port skew in `shift` | at most 1.2 ns | 0.706 ns at most | sign-off, r62 |
| core_clk insertion | 4.0 ns | 4.438 ns (open) | own check, r62 |
| core_clk skew | 0.6 ns | 0.521 ns | own check, r62 |
| trk_clk skew | 0.6 ns | 0.255 ns | own check, r62 |
| fe_clk insertion at the capture flops | 2.0 ns | 0.761 ns at most | own check, r62 |
| Lane offset against fe_clk | within 0.4 ns | spread 0.005 ns (rise), 0.005 ns (fall) at ss, 0.002 ns at ff | capture table, r62 |
| Capture table slack, ss and ff | positive | at least 2.097 ns setup and 2.042 ns hold | capture table, r62 |
| Power and static IR drop | 3% a rail | 286.6 mW on the workload; IR drop 0.72% (13.0 mV) at most | sign-off, r62 |
| DRC, LVS, antennas | clean | pass (SRAMs black boxes, as the kit gives them) | sign-off, r62 |
| Router DRC, overflow | 0 | 0, 0 | flow, r62 |
| Starting utilization | 55% of the core less macros | 27.2% after placement (open, review DR18) | own check, r62 |
| Die area (goal) | at most 5.41 mm2 | 7.38 mm2 (open, review DR18) | sign-off, r62 |
| Feedthrough stages | exactly two | two on every bit of the final netlist | own check, r62 |
| Scan shift, every chain | length exact | all eight chains | own check, r62 |
| Four-state run | no unknown control output after reset | none, RTL and final netlist | own check, r62 |
| Equivalence, final netlist against RTL | proved | sign-off's groups passed; `make equiv` proved 1,205 compare points after the resets, with the job of c5cd437 (run record r62) | sign-off's equiv and rtl checks and `make equiv`, r62 |
| Cells | 82,000 planned | 62,134 synthesized at `LANES` = 3, 24% under (planned size corrected) | sign-off, r62 |
| Mutants caught | at least 85%, 70% in control | 26 of 30 (86.7%), 19 of 20 in control (95%) | sign-off, r62 |

The candidate outline is not the release layout. Its figures come from r75,
the flow on commit a9b101b with `ARRANGEMENT=flow/arrangements/pingpong_north_3060.tcl
SHIFT_INPUTS_LATER=1 ECO_TRK_SCAN_ALIGN=1 ECO_LEAF_SLEW=0.19`, and
`signoff run --only clocks,slack,electrical` on it (run record r63 to r75):

| Target | Specification | Measured on r75 | Source |
|---|---|---|---|
| Setup, every clock, both modes | slack >= 0 | +0.132 ns | sign-off's slack group, r75 |
| Hold, both modes | slack >= 0 | +0.083 ns | sign-off's slack group, r75 |
| Slew, capacitance, fanout, port buffers | within the limits | pass | sign-off's electrical group, r75 |
| Clock-pin edge at tt_025C_1v80 | at most 150 ps | 183.0 ps on six pins (open) | sign-off's clocks group, r75 |
| `scan_clk` port skew in `shift` | at most 1.2 ns | 0.257 ns | sign-off's clocks group, r75 |
| core_clk insertion and skew | 4.0 and 0.6 ns | 3.878 and 0.394 ns | own check on sign-off's extraction, r75 |
| trk_clk skew, fe_clk insertion | 0.6 and 2.0 ns | 0.024 and 0.774 ns | own check on sign-off's extraction, r75 |
| Lane offset against fe_clk | within 0.4 ns | 0.004 ns at ss, 0.002 ns at ff | capture table on sign-off's extraction, r75 |
| Router DRC, overflow | 0 | 0, 0 | flow, r74 (r75 reuses its global route) |
| Starting utilization | 55% | 37.2% after placement | flow's placement report, r74 |
| Die area (goal) | at most 5.41 mm2 | 6.35 mm2 (3,080.62 x 2,061.76 um) | core size of the arrangement |

Power, IR drop, DRC, LVS, the bench and equivalence were not run on r75.

The own utilization check prints two lines: the miss against the 55% start
value (27.2%, -27.8 points on r62), which stays listed, and the 66% ceiling
that routing allows, which it passes. Power rose from 261.7 mW (r55, commit
79e3987) to 286.6 mW (r62, commit da21e0e) with the copied clock gates and the balance's delay cells.

## Releases

Release 1.2 is tagged `v1.2`. Its `make signoff` is run r62, on a clean
checkout of commit da21e0e: SIGNOFF OPEN, with only the die-area goal open,
so sign-off was not run with `--release`. The own equivalence check of that
run gave no proof, because each copy of a clock gate powers up on its own;
commit c5cd437 changes only the equivalence job (gates read as enables, the
comparison after the resets), and with it `make equiv` proved r62's netlist
at 1,205 compare points (run record r62). The tag is on the commit that
carries these records, whose flow inputs are those of da21e0e. Against release 1.1 it rebuilds the `core_clk` tree, which
takes the insertion from 5.348 to 4.438 ns and the skew from 0.790 to
0.521 ns on sign-off's extraction, and has the repair stage aim under 0.48 ns
of transition. `make views` on r62 built every hand-off view into
`build/ace/views` (sizes in the run record), and the capture table and the
pin order in `doc/` were generated from r62.

Release 1.1 is commit 79e3987, tagged `v1.1`. Its `make signoff` is run r55:
SIGNOFF OPEN, with only the die-area goal open, so sign-off was not run
with `--release`, which fails while any item is open. Against release 1.0
it closes sign-off's clocks group (clock-pin slew at tt_025C_1v80 and
`scan_clk` port skew in `shift`, fixed as the repair stage's last step) and
review DR32 (the result port's clear). `make views` on r55 built every
hand-off view into `build/ace/views`: the merged GDS, the LEF abstract, two
netlists, Liberty and SPEF at three corners, and stand-alone `func` and
`shift` constraints, each listed with its size in the run record. The
capture table and the pin order in `doc/` were generated from r55.

Release 1.0 is commit 9b1bd8c, tagged `v1.0`. Its `make signoff`, run r47,
gave SIGNOFF OPEN with the clocks group and the die-area goal open (record
in `runs/r47_release.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review |
| `rtl/` | SystemVerilog, one module a file; top `ace` |
| `model/` | bit-exact Python reference model and the case generators |
| `tb/`, `tests/` | top-level testbench, unit tests, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, blockages, scan, placement, clock tree and routing hooks |
| `tools/` | the make include and scripts that drive synthesis, the router and the simulator, with their versions |
| `scripts/` | own checks of the targets that sign-off does not judge |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the sky130A kit at `$PDK_ROOT`, OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, Yosys, OpenROAD, Python 3 with numpy, the tools
named in `tools/README.rst`, and the installed sign-off command `signoff`,
which is the project's sign-off. `build/` may be a link to a scratch folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and `signoff run signoff/ace.toml --only
lock,design,bench,coverage,mutants` beside the flow at full size through detailed
routing, the repairs after it, the final database and the GDS. On the placed
design it runs the early sign-off (constraints, exceptions, taps) and the
floorplan check. On the routed design it runs the check of the router's and
the flow's own reports (`make check-routed`), the feedthrough check on the
final netlist, the equivalence check of the final netlist against the RTL
(`make equiv`) and `signoff run signoff/ace.toml --only macros,grid`. The
floorplan, routed-design and equivalence checks also run their bad-input
cases. CI starts from an empty `build/` and runs the flow with 8 threads
beside up to five other parts.

`make signoff` builds everything from a clean checkout to GDS, then runs
the whole sign-off, the own checks and the equivalence check, in one and a
half to two hours (104 minutes on r62, 110 on r55, 107 on r54). With
`SIGNOFF_ARGS=--record` sign-off writes the run's figures to
`runs/signoff.csv`, which its record check compares with later runs. Other targets: `make synth`, `make
place`, `make images`, `make early`, `make check-floorplan`, `make
own-checks`, `make equiv`, `make clock-tree-report` (the `core_clk` tree
sink by sink and by group of registers, on the final layout and sign-off's
extraction), `make channel-cuts` (the crossings of every band and tier gap
on the placement with its trees and on the flow's global route of it, with a
picture of the route; `ARRANGEMENT=` another arrangement file and a `BUILD=`
and `VARIANT=` of its own try another outline).

## Hand-off

`make views` writes the hand-off views of `ace` into `build/ace/views`
(`VIEWS_DIR`) once `make signoff` has built the final layout and sign-off's
parasitics. It never starts the flow, and it fails when an input or a view is
missing or empty. The folder holds the merged GDS, a LEF abstract, the final
netlist and one with supply pins for LVS, a timing model in `func` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, sign-off's SPEF at each corner,
and stand-alone `func` and `shift` constraints with every exception's reason.
The SRAMs have a typical view only, so the models away from tt are estimates.
`make views-bad` plants a miss in each kind of view and expects exactly those
to fail. The views of release 1.2 come from r62. The chip team's notes are in
`doc/integration.rst`, the front end's page in `doc/front_end.rst`, with the
capture table and the pin order of every edge (both r62).

## Open items

Each miss stands in `signoff/pending` with its figure. Design choices that
the review left open are in `doc/design_review.rst` (DR18, DR24). Run
records and the sign-off excerpts are in `runs/`.
