# Heerlen-SIE

Heerlen-SIE is the self-interference leakage estimator of a subband
full-duplex massive-MIMO baseband. For every subband of 12 subcarrier
vectors it accumulates the 16 x 16 transmit covariance and the transmit to
receive cross-correlation, and solves a diagonally loaded LMMSE problem by
Cholesky factorization, triangular inversion and a coefficient multiply. The
16 x 16 leakage matrix leaves on a 64-bit stream on the fabric clock. The
block is one flat ASAP7 hard macro, `sie`, with seven SRAMs, for a
clk_core of 889 ps.

![Cells by unit](doc/layout.png)

## Targets and results

Not signed off. The RTL is frozen, and the block has been rebuilt with the
transposed column store through clock trees, global routing without
overflow and one pass of detailed routing to a final database and GDS (run
014). Routed clk_core setup now holds at SS on the flow's timer, but the
router's one pass leaves 34,637 violations, and later passes do not yet fit
in a working session. Every figure below names the run that made it, on
RTL commit `01e2037`. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 11 bench runs pass | signoff `sie-function` (bench) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie-function`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie-function`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.6% and 98.9% | signoff `sie-function` | Met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff `sie-function` | Met, 4 survivors listed in doc/verification.rst |
| Gate-level simulation | Bench passes on both netlists | All 11 runs from four starts each, on the synthesis netlist and the routed netlist | signoff `sie` (run 014) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved | signoff `sie` (run 014) | Met |
| Netlist against RTL | Proved or simulated | 2,765 of 15,013 registers and 75 of 781 SRAM inputs unproved, behind registers that synthesis merged | signoff `sie` (run 014) | Open, the check cannot pair merged registers (pending row starts with 'tool:') |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie` (run 014) | Met |
| clk_core setup at SS | Slack 0 after routing | +11.9 ps placed, +17.7 ps on global-route parasitics, +4.72 ps routed on the flow's timer, +15.5 ps at sign-off | run 014; signoff `sie` (slack) | Met |
| Hold at FF | Slack 0 after routing | +2.3 ps on global-route parasitics; routed, -1.65 ps on one scan input on the flow's timer and +0.1 ps at sign-off (TT +7.7, SS +12.7); 7,474 hold buffers | run 014; signoff `sie` (slack) | Met at sign-off |
| clk_core skew | No target; port registers near the mean | 95.7 ps at SS and 75.4 ps at FF, insertion 348.8 to 444.5 ps at SS (extracted) | run 014, `scripts/clock_report.tcl` | Measured |
| Cells | About 50,000 (limit file: 100,000) | 108,000 synthesized (98,135 logic cells, 14,922 registers); 114,068 in the final netlist | signoff `sie` (size), run 014 | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% placed, 56.66% final | run 014, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009 | Frozen with the RTL |
| SLVT share | At most 35% of cells | 18.1% of 114,068 cells | run 014, `scripts/vt_share.py` | Met |
| Scan | 12 chains, chain 11 on clk_fabric | 11 x 1,348 or 1,349 clk_core flops, 90 clk_fabric; pattern shifted through all | run 014 final netlist, `scripts/scan_flush.py` | Met |
| Slice regions | Every sliced register inside | 13 of 13 registers | run 014 final database, `scripts/slice_report.tcl` | Met |
| Global routing | No overflow | 0, after one extra iteration | run 014 | Met |
| Detailed routing | No violation on M1 to M7 | 34,637 after the one pass run, 680,646 um of wire | run 014 | Missed, later passes not run |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Antennas | None | None (the kit has no antenna rules) | run 014 | Met |
| Power | Workload on the routed netlist | Check passes | signoff `sie` (run 014) | Met |
| LVS | Clean | 1,959 shorts, 35 database wires missing from the GDS | signoff `sie` (run 014) | Missed |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | VDD 1.10% (7.71 mV), VSS 1.27% worst | signoff `sie` (run 014) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | Slack, clocks, sdc, constrained, exceptions, corners and parasitics pass; slew over 0.32 ns on 49 to 70 pins a corner (worst 0.45 ns at FF, tile repair buffers) | signoff `sie` (run 014) | Slack met, electrical missed |
| DRC | No marker beyond a stock block's | 12 rules beyond a stock block's on 94 of 468 windows, most around the column store (V1.M2.EN.2 26,360, M3.S.6 2,556) | signoff `sie` (run 014) | Missed |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written, Liberty at SS, TT and FF one session each, from an SDC without the port driving cell | `make final gds views` (run 014) | Written from a routing with violations |

The picture above shows the cells of the final database coloured by unit
(ingress orange and vector register yellow in the west, accumulator lanes
green, statistics banks light blue, normalizer pink, Cholesky tile brown and
its pivot unit red-orange, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store is the striped brown block
below the FACTOR and COEF SRAMs, one word a row. The picture below shows the
routed metal of the GDS (M2 blue, M3 green, M4 red, M5 purple, M6 orange,
M7 cyan). Both are made by `make pictures` from the database and GDS of run
014.

![Routed metal](doc/routed.png)

## RTL freeze

The RTL is frozen at commit `01e2037`. The outline is frozen with it: die
254.07 x 170.91 um (43,423 um2) and core 249.75 x 166.59 um (41,606 um2),
from (2.16, 2.16) to (251.91, 168.75) um. `make check-floorplan`, which CI
runs, fails on any other outline. From freeze, coverage runs in CI with the
bench, and any later RTL change needs a reason from a report, a review
finding or a failing test.

## Layout of the repository

| Folder         | Contents                                                         |
|----------------|------------------------------------------------------------------|
| `doc/`         | Specification, interface, review table, integration notes        |
| `rtl/`         | SystemVerilog, one module per file                               |
| `model/`       | Bit-exact reference model, case generator, tile cycle schedule   |
| `tb/`          | Self-checking top-level testbench                                |
| `tests/cases/` | Bench stimulus and expected packets, written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`                             |
| `flow/`        | Synthesis settings and the Tcl stages from floorplan onwards     |
| `scripts/`     | The project's own checks                                         |
| `signoff/`     | Sign-off configuration, limits and open items                    |
| `runs/`        | Table of runs and a record of each run that decided something    |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

One sign-off item cannot yet be served by the command. Its comparison of
the final netlist with the RTL leaves registers that synthesis merged with
an equal register, or dropped as constant, without a partner, and cannot
prove what they feed (doc/verification.rst, section 4). That item stays
open in `signoff/pending`. Gate-level simulation of the whole bench on the
final netlist and the equivalence of the synthesis and final netlists pass,
but no own check of the RTL against the netlist has been written to stand
in for it yet.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-test and accuracy report, `signoff run
signoff/sie.toml --only lock,design,bench,coverage,mutants`, the four-state
check `scripts/xcheck.sh` (and its run without reset, which must fail), the
flow through timing-driven global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply pin), `signoff run --early` on the placed
database, and `scripts/check_floorplan.tcl`. In a fresh clone with an
empty HOME it passed in 52 minutes on 6 threads, mostly synthesis (5
minutes), the mutants (5 minutes) and the timing-driven global placement
(about 30 minutes), so it is over the 20-minute aim.

## Flow

`make signoff` builds every stage from synthesis to GDS in `build/flow`,
writes the hand-off views, runs the project's own checks and then `signoff
run signoff/sie.toml`. Each stage saves its database and runs again only
when the content of its inputs changes. Stages run on 6 threads, and
routing on 12.

| Target | Stage | Output in `build/flow` |
|---|---|---|
| `synth` | Synthesis (OpenROAD-flow-scripts, Yosys with `read_slang`) | `1_synth.v`, `1_synth.odb` |
| `floorplan` | Outline, macros, pins, scan swap, power grid | `2_2_pdn.odb` |
| `place` | Slices, timing-driven global placement, scan chains, repair | `3_place.odb` |
| `cts` | Clock-gate copies, clock trees, SRAM clock pins, repair | `4_cts.odb` |
| `grt` | SRAM clock buffers, global routing, repair | `5_1_grt.odb` |
| `route` | Detailed routing on M2 to M7, first pass only | `5_2_route.odb` |
| (ECO) | Timing repair on the routed database, where needed | `5_3_eco.odb` |
| `final` | Filler, supply connection, netlist, SDC, SPEF | `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef` |
| `gds` | Stream with KLayout | `6_final.gds` |
| `views` | Liberty at SS, TT and FF (one session each), abstract LEF | `views/` |
| `checks` | Own checks (scan flush, clock trees, SLVT share, slices, utilization, four-state) | `checks/` |
| `pictures` | The two pictures of this README | `doc/layout.png`, `doc/routed.png` |
