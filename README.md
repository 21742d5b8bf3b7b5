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

**Status: not signed off.** The design is routed at full size with its
scan chains, own clock trees, repairs on the extracted layout and a GDS.
The last whole sign-off, in both modes at three corners (run r19, commit
122db74 for the flow, `runs/r19_whole_signoff.rst`), passed 26 checks,
DRC and LVS among them, and left the clock-pin edge at the typical corner
(167 ps against 150 on two pins) and 14 clock-tree pins up to 0.56 ns
against the 0.5 ns slew limit. Run r20 (commit 8eecf75) keeps each clock
leaf on one side of the macros: sign-off's clock checks then pass, and 9
clock-tree pins up to 0.56 ns remain. The `core_clk` insertion and skew
targets and the starting utilization are missed. Every miss stands in
`signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit a81f7d4, the last change to `rtl/`. From here
on, an RTL change needs a reason from a report, a review row or a failing
test, named in its commit. The frozen outline:

| Item | Width x height | Area |
|---|---|---|
| Die | 3,622.04 x 2,423.52 um | 8.78 mm2 |
| Core (3:2) | 3,601.80 x 2,401.76 um | 8.65 mm2 |
| Macros | 14 SRAMs in four west rows and three east rows | 3.45 mm2 |
| Cells after routing (r20, taps and fill apart) | | 1.01 mm2, 19.6% of the core less the macros |

At 55% of the core less the macros, the cells of r20 would set a 3:2 core
of about 2,817 x 1,878 um (5.29 mm2). That core cannot hold the four west
macro rows (1,666 um of SRAM height) with the five routing bands that they
need, so the outline follows the macro rows and the least band heights
(review DR18), and the utilization after placement is 18.9% (r19).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hypothesis length | at most 12,000 cycles | 11,034 cycles (worst, first after a swap included) | bench run workload (`FIGURE hypothesis_cycles`) |
| Setup, every clock, both modes, ss_100C_1v60 | slack >= 0 | +0.437 ns (r19), +0.328 ns (r20), sign-off's extraction | r19 whole sign-off, r20 timing checks |
| Hold, both modes, ff_n40C_1v95 | slack >= 0 | +0.078 ns (r19), +0.098 ns (r20) | as above |
| Slew at ss_100C_1v60 | at most 0.5 ns | 9 clock-tree pins up to 0.56 ns, no data net over (open) | r20 |
| Clock-pin edge at tt_025C_1v80 | at most 150 ps | within (r20); 167 ps on 2 pins in r19 | r20, r19 |
| core_clk insertion and skew | 4.0 ns and 0.6 ns | 5.09 ns and 0.89 ns (open; best 4.47 and 0.675 in r12) | own check, r20 |
| trk_clk skew | 0.6 ns | 0.028 ns | own check, r20 |
| fe_clk insertion at the capture flops | 2.0 ns | 1.72 ns at most | capture table, r20 |
| Lane offset against fe_clk | within 0.4 ns | spread 0.018 ns (rise), 0.050 ns (fall) at ss | `runs/capture_table.rst`, r20 |
| Capture table slack, ss and ff | positive | every lane and edge within its window | `runs/capture_table.rst`, r20 |
| Power and static IR drop | 3% a rail | 254 mW on the workload; IR drop check passed | r19 whole sign-off |
| DRC, LVS, routing, antennas | clean | pass | r19 whole sign-off |
| Router DRC, overflow | 0 | 0, 0 | r19, r20 |
| Starting utilization | 55% of the core less macros | 18.9% after placement (open, review DR18) | r19 |
| Feedthrough stages | exactly two | two on every bit of the final netlist | own check, r19 |
| Scan shift, every chain | length exact | all eight chains | own check, r19 |
| Equivalence, final netlist against RTL | proved | proved, scan held off | sign-off's equiv and rtl checks, r19; `make equiv` in CI |
| Cells | 82,000 planned | 63,304 synthesized at `LANES` = 3, 23% under (planned size corrected) | r01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | r19 whole sign-off |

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
the whole sign-off, the own checks and the equivalence check, in about 90
to 120 minutes (`signoff/README.rst`). Other targets: `make synth`, `make
place`, `make images`, `make early`, `make check-floorplan`, `make
own-checks`, `make equiv`.

## Open items

Each miss stands in `signoff/pending` with its figure. Design choices that
the review left open are in `doc/design_review.rst` (DR18, DR24). Run
records and the sign-off excerpts are in `runs/`.
