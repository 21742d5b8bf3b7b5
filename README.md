# Carnarvon-ACE

Carnarvon-ACE is the E6 authenticated-code acquisition engine of a Galileo
commercial-service timing receiver. It captures a snapshot of 4-bit I/Q
baseband from the RF front end, builds the encrypted E6-C pilot and E6-B
data codes of up to 16 satellites from an AES-128 counter-mode keystream,
and searches code phase and Doppler by FFT correlation in three lanes. Hits
leave on a 64-bit valid/ready port. The block is one flat level, `ace`, in
sky130 (`sky130_fd_sc_hd` and 14 of the kit's SRAM macros) at a 102.3 MHz
core clock.

![Routed layout of r120, commit 1ab7546](runs/layout.png)

**Status: not signed off.** `make signoff` on a clean checkout of commit
1ab7546 (run r120) gave **SIGNOFF OPEN**: 28 of sign-off's groups passed,
among them setup and hold in both modes, slew, capacitance and fanout, the
clocks group, the tap rule, antennas, DRC, LVS, power, IR drop,
equivalence, the bench, coverage and mutants. Only the die-area goal is
open (6.35 mm2 against 5.41), listed in `signoff/pending`. The own checks
pass but for the utilization's start value, which is listed; the
`core_clk` insertion meets its 4.0 ns target again (3.876 ns), and `make
equiv` proved the routed netlist equal to the RTL. This is release 1.6
(see Releases). The outline
is release 1.3's, 3,060 x 2,040 um (die 6.35 mm2). The outline that the
specification's 55% utilization asks for, 2,820 x 1,880 um, would leave
17.5 um for the crossings of the south tier's gap beside the south pins,
six times its tracks, so the die-area goal and the utilization stay open
(run records r27 to r31, r63 to r75, r76 to r80 and r81). Sign-off's early
run on the placement fails its tap item, because the taps at the inset ends
go in on the routed layout; CI passes it as listed.

### Open

| Item | Measured (run, commit) | Target | Attempts |
|---|---|---|---|
| Die area (goal) | 6.35 mm2 (3,080.62 x 2,061.76 um; r120, 1ab7546, and r81, d3f8f76) | at most 5.41 mm2 | three arrangements at the goal outline (r27 to r29); the channel plan's least outline, set by the south tier's gap beside the south pins (r63 to r81) |
| Starting utilization | 37.6% of the core less macros (r120, 1ab7546); 37.7% on r112 (d835168) | 55% | as above |
| Mutant survivors 3 and 8, and 109 in control logic | change no port by reading of the RTL; not proved (r120, 1ab7546) | a weakness, no target: the bar is met | none beyond reading; the top-level bench alone catches 26 of 30 (86.7%, the bar at a release is 85%) and 19 of 20, with the extra benches 28 of 30 |
| Tap rule on the placed design, sign-off's early run | 5 cells over 15 um from a tap at the inset ends (CI on 04f2085, the placement of r113 to r120) | every cell within 15 um | taps with the floorplan, before and after detailed placement moved the layout (r90, r91, r93); the routed layout gets them and passes (r99 to r101, r103, r111, r112, r116, r119 and r120) |

## RTL freeze and outline

The RTL was frozen at commit a81f7d4. From there on, an RTL change needs a
reason from a report, a review row or a failing test, named in its commit.
Four changes have come since. For review DR32, the result port's clear
comes from two `core_clk` flops without a clear of their own, so it asserts
on a clock edge (run record r53, with the testbench rule that failed on the
former clear). For review DR33, every reset reaches the `core_clk` logic
through a level synchronizer on `core_clk`, the sample register takes
`fe_rst_n` through one on `fe_clk`, the FIFO drains in Gray steps, and the
gate of `reg_rdata` is opened by flops without a reset, so no register
takes a reset's assertion between two edges of its clock (`make
reset-edges`, which failed on the former RTL in all four of its runs). For
the extra bench `ace_reg_cmd_reset_tb`, which failed 72 of its 456 rounds,
the register port copies `reg_we`, `reg_addr` and `reg_wdata` into `reg_clk`
flops at the edge at which the request flop rises, behind a clock gate
whose enable is `reg_req` low at the last three edges, and the core side
performs the transfer from that copy, so a register-port reset in the
first cycles of a transfer never lets the engine perform a transfer that
the host set up after dropping `reg_req` (run record r96 to r103). For
the extra bench `ace_reg_rerequest_tb`, which failed all 84 of its rounds,
that clock gate also opens at the edge that sees `reg_req` high after one
that saw it low, so a request raised one or two edges after a reset has
cleared `reg_ack` carries its own command (commit 3b26b63). The outline is fixed by
`flow/arrangements/pingpong_north_3060.tcl` (with its flow settings in
`pingpong_north_3060.mk`), and the plan derives it:

| Item | Width x height | Area |
|---|---|---|
| Die (r120, 1ab7546) | 3,080.62 x 2,061.76 um | 6.35 mm2 (goal: at most 5.41 mm2) |
| Core (3:2, r120) | 3,060.38 x 2,040.00 um | 6.24 mm2 |
| Macros (r120) | 14 SRAMs: a north row of six, the ping-pong among them, and two tiers of four | 3.45 mm2 |
| Cells after placement (r120, 1ab7546) | | 37.6% of the core less the macros (37.7% on r112) |

At 55% of the core less the macros, the cells of the frozen design after
routing (1.021 mm2, r23) set a core of about 2,820 x 1,880 um. There, one
tier must hold four 32x512 macros 17.5 um apart, and no wire crosses an
SRAM below met5, so each arrangement left 30 to 39% of the die over the
router's capacity (review DR18). The channel plan counts the nets that
cross each band and gap and sets the least outline at 3,060 x 2,040 um,
where the south tier's gap beside the south pins carries 303 crossings in
107 um; release 1.2's 3,300 x 2,200 um (7.38 mm2) is kept in
`tiers_3300.tcl` for its tag.

## Targets and results

Every figure below comes from r120, `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit 1ab7546 (excerpt in
`runs/r120_signoff_excerpt.txt`, record in `runs/r113_core_clk_tree.rst`),
unless the source column says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Hypothesis length | at most 12,000 cycles | 11,034 cycles (worst, first after a swap included) | sign-off's bench, r120 |
| Setup, every clock, both modes, ss_100C_1v60 | slack >= 0 | +0.459 ns | sign-off, r120 |
| Hold, both modes, ff_n40C_1v95 | slack >= 0 | +0.112 ns | sign-off, r120 |
| Slew | at most 0.5 ns | 0.426 ns at most (an SRAM address pin) | sign-off, r120 |
| Capacitance, fanout, port buffers | within the limits | pass | sign-off, r120 |
| Clock-pin edge at tt_025C_1v80 | at most 150 ps | 142.3 ps at most | sign-off, r120 |
| `scan_clk` port skew in `shift` | at most 1.2 ns | 0.586 ns at most | sign-off, r120 |
| core_clk insertion | 4.0 ns | 3.876 ns | own check, r120 |
| core_clk skew | 0.6 ns | 0.402 ns | own check, r120 |
| trk_clk skew | 0.6 ns | 0.039 ns | own check, r120 |
| fe_clk insertion at the capture flops | 2.0 ns | 0.753 ns at most | own check, r120 |
| Lane offset against fe_clk | within 0.4 ns | spread 0.008 ns rising and 0.009 ns falling at ss, 0.003 ns at ff | capture table, r120 |
| Capture table slack, ss and ff | positive | positive on every lane and edge | capture table, r120 |
| Power and static IR drop | 3% a rail | 287.9 mW on the workload; IR drop 0.65% (11.8 mV) at most | sign-off, r120 |
| DRC, LVS, antennas, taps | clean | pass (SRAMs black boxes, as the kit gives them) | sign-off, r120 |
| Router DRC, overflow | 0 | 0 violations; 0 tracks over at the end of the global route | flow, r120 |
| Starting utilization | 55% of the core less macros | 37.6% after placement (open, review DR18) | own check, r120 |
| Die area (goal) | at most 5.41 mm2 | 6.35 mm2 (open, review DR18) | sign-off, r120 |
| Feedthrough stages | exactly two | two on every bit of the final netlist | own check, r120 |
| Scan shift, every chain | length exact | all eight chains (13,162 flops) | own check, r120 |
| Four-state run | no unknown control output after reset | none, RTL and final netlist | own check, r120 |
| Equivalence, final netlist against RTL | proved | proved (`make equiv`, both steps, 1,208 compare points); sign-off's equiv and rtl groups passed | sign-off and `make equiv`, r120 |
| Cells | 82,000 planned | 62,228 synthesized at `LANES` = 3, 24% under (planned size corrected) | sign-off, r120 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%); 26 of 30 (86.7%) and 19 of 20 by the top-level bench alone | sign-off, r120 |

The own utilization check prints two lines: the miss against the 55% start
value (37.6%, -17.4 points on r120), which stays listed, and the 66% ceiling
that routing allows, which it passes. Against release 1.5 (r112, commit
d835168), r120 carries the mended register port (commit 3b26b63) and a
faster `core_clk` tree: an inverting `mux2i_4` at the root, a `clkinv_8`
trunk, and an H-tree of depth three with up to three inverters a part,
eight stages below the trunk where release 1.5 had nine (run record r113
to r120). The insertion went from 4.178 to 3.876 ns and the skew from
0.368 to 0.402 ns; setup slack from +0.288 to +0.459 ns, hold from +0.095
to +0.112 ns, the worst slew from 0.428 to 0.426 ns, the slowest clock pin
at tt from 135.9 to 142.3 ps, the `scan_clk` port skew from 0.322 to
0.586 ns and power from 284.3 to 287.9 mW. The mended RTL with release
1.5's flow gave 4.288 ns and 0.656 ns skew (r113).

## Releases

A release is the layout of one `make signoff` run on a clean checkout, with
the records, the capture table, the pin order and the pictures generated
from it in the commit that follows; the commits are named below.

Release 1.6 is run r120, on a clean checkout of commit 1ab7546: SIGNOFF
OPEN, with only the die-area goal open, so sign-off was not run with
`--release`; the own checks failed only on the utilization's start value
(37.6% against 55%, listed), the `core_clk` insertion meets 4.0 ns again
(3.876 ns, skew 0.402 ns), and `make equiv` proved the routed netlist in
two steps. Against release 1.5 it carries the mended register port: the
command copy's clock gate also opens at the edge that takes a request, so a
request raised one or two `reg_clk` edges after the last one's fall, around
either reset, carries its own command (commit 3b26b63, with the extra bench
`ace_reg_rerequest_tb` of commit 993ef3f, which failed all 84 of its rounds
before). Its `core_clk` tree has an inverting root mux, a `clkinv_8` trunk
and an H-tree with up to three inverters a part (eight stages below the
trunk), and the repairs after routing keep the trunk and make a delay
chain's head the late half-way buffer itself (run record r113 to r120).
r119, a trial of the same flow, gave the same clock figures. No ECO script
or metal patch exists that this layout no longer needs: every repair is a
stage of the flow. `make views` on r120 built every hand-off view and passed its 9,486 checks, the pins keep release 1.5's order and places, and the
capture table, the pin order and the pictures were generated from r120.

Release 1.5 is run r112, on a clean checkout of commit d835168: SIGNOFF
OPEN, with only the die-area goal open, so sign-off was not run with
`--release`; the own checks failed on the `core_clk` insertion (4.178 ns
against 4.0) and the utilization's start value (37.7% against 55%), both
listed, and `make equiv` proved the routed netlist in two steps. Against
release 1.4 it carries the register port's copy of the command on
`reg_clk` (the RTL change of run record r96 to r103), keeps that copy's
clock gate whole, places the H-tree nodes off the macros and shortens the
routed balance's delay chains by their excess (run record r104 to r112).
r111, the same flow on commit 28c6201, built the same layout byte for byte
and failed only on two pending rows that no longer failed. `make views` on
r112 built every hand-off view and passed its 9,486 checks, and the
capture table, the pin order and the pictures were generated from r112; the
pins keep release 1.4's order and places.

Release 1.4 is run r95, on a clean checkout of commit 3842109, with its
records in commit e43a4c7: SIGNOFF OPEN, with only the die-area goal open
(6.35 mm2 against 5.41), so sign-off was not run with `--release`; the own
checks failed only on the utilization's start value (37.5% against 55%,
listed), and `make equiv` proved the netlist at 1,205 compare points.
Against release 1.3 it carries the RTL of review DR33 (every reset into the
`core_clk` logic through level synchronizers), well taps for the row
pieces at the ends of the hardened insets, put in on the routed layout, a
`mux2_8` at the `core_clk` root, and an equivalence check in two proofs
through the synthesized netlist (run records r82 to r92, r93 and r94, and
r95). `make views` on r95 built every hand-off view into `build/ace/views`
(sizes in the run record), and the capture table and the pin order were
then generated from r95; the pins keep release 1.3's order and places.

Release 1.3 is run r81, on a clean checkout of commit d3f8f76: SIGNOFF OPEN, with only the die-area goal open
(6.35 mm2 against 5.41), so sign-off was not run with `--release`; the own
checks failed only on the utilization's start value (37.2% against 55%,
listed), and `make equiv` proved the netlist at 1,205 compare points.
Against release 1.2 it moves the layout to the channel plan's least
outline, 3,060 x 2,040 um with the ping-pong in the north row: the
arrangement is the default and carries its flow settings, the placement
keeps the `scan_en` tree within 50 pins a net, and the repair stage puts a
`clkbuf_8` behind a clock gate copy whose registers lie too far apart
(run records r63 to r75, r76 to r80 and r81). The `core_clk` insertion now
meets 4.0 ns (3.889 ns). `make views` on r81 built every hand-off view into
`build/ace/views` (sizes in the run record), and the capture table and the
pin order in `doc/` were generated from r81; the pins keep release 1.2's
order on every edge at the new die's positions.

Release 1.2 is run r62, on a clean checkout of commit da21e0e: SIGNOFF OPEN, with only the die-area goal open,
so sign-off was not run with `--release`. The own equivalence check of that
run gave no proof, because each copy of a clock gate powers up on its own;
commit c5cd437 changes only the equivalence job (gates read as enables, the
comparison after the resets), and with it `make equiv` proved r62's netlist
at 1,205 compare points (run record r62). Against release 1.1 it rebuilds the `core_clk` tree, which
takes the insertion from 5.348 to 4.438 ns and the skew from 0.790 to
0.521 ns on sign-off's extraction, and has the repair stage aim under 0.48 ns
of transition. `make views` on r62 built every hand-off view into
`build/ace/views` (sizes in the run record), and the capture table and the
pin order in `doc/` were generated from r62.

Release 1.1 is commit 79e3987, and its `make signoff` is run r55:
SIGNOFF OPEN, with only the die-area goal open, so sign-off was not run
with `--release`, which fails while any item is open. Against release 1.0
it closes sign-off's clocks group (clock-pin slew at tt_025C_1v80 and
`scan_clk` port skew in `shift`, fixed as the repair stage's last step) and
review DR32 (the result port's clear). `make views` on r55 built every
hand-off view into `build/ace/views`: the merged GDS, the LEF abstract, two
netlists, Liberty and SPEF at three corners, and stand-alone `func` and
`shift` constraints, each listed with its size in the run record. The
capture table and the pin order in `doc/` were generated from r55.

Release 1.0 is commit 9b1bd8c, and its `make signoff`, run r47,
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

It runs the model tests, the unit testbenches (`make unit-tests`), the
reset-edge monitors (`make reset-edges`) and `signoff run signoff/ace.toml --only
lock,design,bench,coverage,mutants` beside the flow at full size through detailed
routing, the repairs after it, the final database and the GDS. On the placed
design it runs the early sign-off (constraints, exceptions, taps) and the
floorplan check. On the routed design it runs the check of the router's and
the flow's own reports (`make check-routed`), the feedthrough check on the
final netlist, the equivalence check of the final netlist against the RTL
(`make equiv`) and `signoff run signoff/ace.toml --only macros,grid`. The
floorplan, routed-design and equivalence checks also run their bad-input
cases. CI starts from an empty `build/` and runs the flow with 8 threads
beside up to five other parts. Each part prints its output in one piece as
it ends, and the last lines give the machine's core count, the time, the
exit status and every part that failed (all of it is also in `build/ci.log`).

`make signoff` builds everything from a clean checkout to GDS, then runs
the whole sign-off, the own checks and the equivalence check, in one to
two hours (57 minutes on r120, 69 on r112, 78 on r103, 65 on r95, 86 on r81, 104 on r62). With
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
to fail. The views of release 1.6 come from r120 (commit 1ab7546). The
chip team's notes are in `doc/integration.rst`, the front end's page in
`doc/front_end.rst`, with the capture table and the pin order of every edge
(both r120).

## Open items

Each miss stands in `signoff/pending` with its figure. Design choices that
the review left open are in `doc/design_review.rst` (DR18, DR24). Run
records and the sign-off excerpts are in `runs/`.
