# Carnarvon-ACE

Carnarvon-ACE is the E6 authenticated-code acquisition engine of a Galileo
commercial-service timing receiver. It captures a snapshot of 4-bit I/Q
baseband from the RF front end, builds the encrypted E6-C pilot and E6-B
data codes of up to 16 satellites from an AES-128 counter-mode keystream,
and searches code phase and Doppler by FFT correlation in three lanes. Hits
leave on a 64-bit valid/ready port. The block is one flat level, `ace`, in
sky130 (`sky130_fd_sc_hd` and 14 of the kit's SRAM macros) at a 102.3 MHz
core clock.

![Routed layout](runs/layout.png)

**Status: not signed off.** The block is routed at full size on a new
outline of 3,300 x 2,200 um, with its scan chains, own clock trees, capture
flops placed beside their pins, repairs on the extracted layout and a GDS.
The outline that the specification's 55% utilization asks for (2,820 x
1,880 um) was tried with three arrangements and does not route (run record
r27 to r31). On r32, the first layout of the new outline, sign-off's timing
and layout checks passed setup, hold, the clock-tree slew that had stayed
open on the old outline, and the IR drop; the misses that it found there are
listed in `signoff/pending` (run record r32 to r38). The `core_clk` insertion and
skew targets, the starting utilization and the die-area goal are missed.
Every miss stands in `signoff/pending` with its figure. A port buffer at each
`fe_data` pin was tried (r34 to r37), but the repair stage's reroutes did not
converge on the placement that it gave, so the flow is r32's. The last whole
sign-off is r23, on the old outline (commit c8025dd): 27 checks passed, the
slew check open.

## RTL freeze and outline

The RTL is frozen at commit a81f7d4, the last change to `rtl/`. From here
on, an RTL change needs a reason from a report, a review row or a failing
test, named in its commit. The outline is fixed again by
`flow/arrangements/tiers_3300.tcl`, and the plan derives it:

| Item | Width x height | Area |
|---|---|---|
| Die | 3,320.28 x 2,222.24 um | 7.38 mm2 (goal: at most 5.41 mm2) |
| Core (3:2) | 3,300.04 x 2,200.48 um | 7.26 mm2 |
| Macros | 14 SRAMs in three tiers | 3.45 mm2 |
| Cells after placement (r32) | | about 26% of the core less the macros |

At 55% of the core less the macros, the cells of the frozen design after
routing (1.021 mm2, r23) set a core of about 2,820 x 1,880 um. There, one
tier must hold four 32x512 macros 17.5 um apart, and no wire crosses an
SRAM below met5, so each arrangement left 30 to 39% of the die over the
router's capacity. 3,300 x 2,200 um is the least outline tried that routes
(review DR18).

## Targets and results

Figures of r32 are on the 3,300 x 2,200 um outline (commit 03ddde1, sign-off's
clocks, electrical, slack, antenna, routing and grid groups, excerpt in
`runs/r32_signoff_excerpt.txt`). Figures of r23 are from the last whole
sign-off, on the old 3,600 x 2,400 um outline (a clean checkout of commit
c8025dd), and have not been measured on the new one yet. r31 is a placement
of commit 5ee1bfd, and r38 the CI build of commit 8f1a944, whose flow is
r32's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hypothesis length | at most 12,000 cycles | 11,034 cycles (worst, first after a swap included) | bench run workload (`FIGURE hypothesis_cycles`), CI of 8f1a944 |
| Setup, every clock, both modes, ss_100C_1v60 | slack >= 0 | +0.190 ns, sign-off's extraction | r32 |
| Hold, both modes, ff_n40C_1v95 | slack >= 0 | +0.096 ns, sign-off's extraction (-0.001 ns at one output port by the flow's own final report, listed) | r32 |
| Slew at ss_100C_1v60 | at most 0.5 ns | no pin over | r32 |
| Clock-pin edge at tt_025C_1v80 | at most 150 ps | 187.6 ps on five registers (open) | r32 |
| core_clk insertion and skew | 4.0 ns and 0.6 ns | 5.36 ns and 0.89 ns (open; three tree attempts on this outline, r39 to r41, did no better; best 4.47 and 0.675 in r12 on the old outline) | own check, r32 |
| trk_clk skew | 0.6 ns | 0.029 ns | own check, r32 |
| fe_clk insertion at the capture flops | 2.0 ns | 0.77 ns at most | own check, r32 |
| Lane offset against fe_clk | within 0.4 ns | spread 0.008 ns (rise), 0.009 ns (fall) at ss, 0.003 ns at ff | capture table, r32 |
| Capture table slack, ss and ff | positive | every lane and edge within its window, at least 2.23 ns setup and 1.87 ns hold | capture table, r32 |
| Port buffers | one at every switching port | none at the four `fe_data` pins (open) | r32 |
| Power and static IR drop | 3% a rail | 261 mW on the workload; IR drop 0.73% (13.1 mV) at most | r38 (CI build of 8f1a944, the flow of r32) |
| DRC, LVS | clean | pass (SRAMs black boxes, as the kit gives them) | r38 |
| Antennas | clean | one met3 piece at an SRAM address pin (open) | r32 |
| Router DRC, overflow | 0 | 0, 0 | r32 |
| Starting utilization | 55% of the core less macros | about 26% after placement (open, review DR18) | r31, r32 |
| Die area (goal) | at most 5.41 mm2 | 7.38 mm2 (open, review DR18) | r31 |
| Feedthrough stages | exactly two | two on every bit of the final netlist | own check, r23 |
| Scan shift, every chain | length exact | all eight chains | own check, r23 |
| Equivalence, final netlist against RTL | proved | proved, scan held off | sign-off's equiv and rtl checks and `make equiv`, r23; `make equiv` in CI |
| Cells | 82,000 planned | 62,399 synthesized at `LANES` = 3, 24% under (planned size corrected) | r23 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | r23 whole sign-off |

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
the whole sign-off, the own checks and the equivalence check, in about two
hours (124 minutes on r21, `signoff/README.rst`). With
`SIGNOFF_ARGS=--record` sign-off writes the run's figures to
`runs/signoff.csv`, which its record check compares with later runs. Other targets: `make synth`, `make
place`, `make images`, `make early`, `make check-floorplan`, `make
own-checks`, `make equiv`.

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
to fail. The target was run on r23's layout only. The chip team's notes are in
`doc/integration.rst`, the front end's page in `doc/front_end.rst`, with the
capture table and the pin order of every edge (both r32).

## Open items

Each miss stands in `signoff/pending` with its figure. Design choices that
the review left open are in `doc/design_review.rst` (DR18, DR24). Run
records and the sign-off excerpts are in `runs/`.
