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

**Status: not signed off.** The design is routed at full size with its scan
chains, own clock trees and a GDS (run r12), and a first whole sign-off ran
on that layout. The layout was built from the RTL of commit 8680f9d, three
RTL fixes older than the current one, so the gate-level and RTL checks fail
until it is rebuilt. Run r17 rebuilds the current RTL to GDS with the
committed flow (0 router violations, setup +0.525 ns, hold +0.063 ns at ff),
but its clock tree is deeper (core_clk insertion 5.11 ns, skew 0.92 ns) and
82 pins exceed the slew limit; `runs/r17_current_rtl.rst` gives the figures.
Every miss stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hypothesis length | at most 12,000 cycles | 11,034 cycles (worst, first after a swap included) | bench run workload (`FIGURE hypothesis_cycles`) |
| core_clk setup at ss_100C_1v60 | slack >= 0 | +0.309 ns, extracted wires | r12 |
| fe_clk, trk_clk, reg_clk setup | slack >= 0 | +1.492, +2.868, +5.993 ns | r12 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.112 ns | r12 |
| core_clk insertion and skew | 4.0 ns and 0.6 ns | 4.32 ns and 0.625 ns (open) | r12, flow report |
| trk_clk skew | 0.6 ns | 0.030 ns | r12, flow report |
| fe_clk insertion at the capture flops | 2.0 ns | 1.87 ns at most | capture table, r12 |
| Lane offset against fe_clk | within 0.4 ns | spread 0.23 ns (rise), 0.03 ns (fall) | capture table, r12 |
| Capture table slack, ss and ff | positive | every lane and edge positive | `runs/capture_table.rst` |
| Static IR drop | 3% a rail | not yet reported | r12 (running) |
| Router DRC, antennas, overflow | 0 | 0, 0, 0 | r12 |
| Starting utilization | 55% of the core less macros | 18.2% after placement in a 3,602 x 2,402 um core (open, review DR18) | r08 |
| Feedthrough stages | exactly two | two on every bit of the placed netlist | own check on the placed netlist (`make check-feedthrough-placed`) |
| Cells | 82,000 planned | 63,304 synthesized at `LANES` = 3, 23% under (planned size corrected) | r01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 19 of 20 (open) | `signoff run --only mutants` on the bench with the fifo_full run |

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
lock,design,bench,mutants` beside the flow at full size through detailed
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
the whole sign-off, the own checks and the equivalence check, in about 90
to 120 minutes (`signoff/README.rst`). Other targets: `make synth`, `make
place`, `make images`, `make early`, `make check-floorplan`, `make
own-checks`, `make equiv`.

## Open items

Each miss stands in `signoff/pending` with its figure. Design choices that
the review left open are in `doc/design_review.rst` (DR18, DR24).
