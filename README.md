# Heerlen-SIE

Heerlen-SIE is the self-interference leakage estimator of a subband
full-duplex massive-MIMO baseband. For every subband of 12 subcarrier
vectors it accumulates the 16 x 16 transmit covariance and the transmit to
receive cross-correlation, and solves a diagonally loaded LMMSE problem by
Cholesky factorization, triangular inversion and a coefficient multiply. The
16 x 16 leakage matrix leaves on a 64-bit stream on the fabric clock. The
block is one flat ASAP7 hard macro, `sie`, with seven SRAMs, for a
clk_core of 889 ps.

![Placed layout](doc/layout.png)

## Targets and results

Not signed off. The RTL is frozen, and the block has been taken through
clock trees, global routing without overflow and one pass of detailed
routing to a final database and GDS (runs 009 to 013). That pass leaves
37,305 router violations and clk_core 43.95 ps short at SS, and the
sign-off parts on the routed block were still running at landing. Every
figure below names the run that made it, on RTL commit `01e2037`. Figures
that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 11 bench runs pass | signoff `sie-function` (bench) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie-function`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie-function`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.6% and 98.9% | signoff `sie-function` | Met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff `sie-function` | Met, 4 survivors listed in doc/verification.rst |
| Gate-level simulation | Bench passes on both netlists | All 11 runs from four starts each, on the synthesis netlist and the routed netlist | signoff `sie-e` (run 013) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved | signoff `sie-a` (run 013) | Met |
| Netlist against RTL | Proved or simulated | 3,054 of 15,026 registers differ | signoff `probe2-rtl` (run 007 netlist) | Open, cause not found |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie-a` (run 013) | Met |
| clk_core setup at SS | Slack 0 after routing | +32.4 ps placed, +9.1 ps on global-route parasitics, -43.95 ps routed (TNS -1,016 ps, OpenRCX) | runs 009, 011, 013 | Missed |
| Hold at FF | Slack 0 after routing | +6.6 ps on global-route parasitics, -4.87 ps routed (scan inputs), 6,840 hold buffers | runs 011, 013 | Missed |
| clk_core skew | No target; port registers near the mean | 159 ps at SS, insertion 315 to 474 ps (estimate) | run 009 | Measured |
| Cells | About 50,000 (limit file: 100,000) | 108,000 synthesized (98,135 logic cells, 14,922 registers); 108,412 placed with taps | signoff `sie-function` (size), run 009 | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% placed, 56.5% after global routing | run 009, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009 | Frozen with the RTL |
| SLVT share | At most 35% of cells | 16.4% of 113,169 cells | run 011 netlist, `scripts/vt_share.py` | Met before routing |
| Scan | 12 chains, chain 11 on clk_fabric | 11 x 1,348 or 1,349 clk_core flops, 90 clk_fabric; pattern shifted through all | `scripts/scan_flush.py` on the run 006 netlist | Met on a trial netlist |
| Slice regions | Every sliced register inside | 13 of 13 registers | run 011, `scripts/slice_report.tcl` | Met after global routing |
| Global routing | No overflow | 0 | run 011 | Met |
| Detailed routing | No violation on M1 to M7 | 37,305 after the one pass run, 749,779 um of wire | run 012 | Missed, later passes not run |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Antennas | None | None (the kit has no antenna rules) | signoff `sie-a` | Met |
| Power | Workload on the routed netlist | Check passes | signoff `sie-d` (run 013) | Met |
| LVS | Clean | 2,055 shorts, 27 database wires missing from the GDS | signoff `sie-c` (run 013) | Missed |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | Check passes | signoff `sie-d` (run 013) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | Setup -43.9 ps (112 endpoints), hold -4.0 ps (4 scan inputs), scan_en slew 1.6 ns at the cloned clock gates; corners and parasitics pass | signoff `sie-b` (run 013) | Missed |
| DRC | No marker beyond a stock block's | Running at landing | signoff `sie-c` | Open |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written, Liberty at SS, TT and FF one session each | `make gds views final` (run 013) | Written from a dirty routing |

The placed layout above shows the cells coloured by unit (ingress orange
and vector register yellow in the west, accumulator lanes green, statistics
banks light blue, normalizer pink, Cholesky tile brown and its pivot unit
red-orange in the centre, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store stands as brown columns below
the FACTOR SRAM, and the accumulator and multiply lanes' slices as short
green and blue columns (`scripts/layout_picture.py` on the globally routed
database of run 011).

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
| `route` | Detailed routing on M2 to M7 | `5_2_route.odb` |
| (ECO) | Timing repair on the routed database, where needed | `5_3_eco.odb` |
| `final` | Filler, supply connection, netlist, SDC, SPEF | `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef` |
| `gds` | Stream with KLayout | `6_final.gds` |
| `views` | Liberty at SS, TT and FF (one session each), abstract LEF | `views/` |
| `checks` | Own checks (scan flush, clock trees, SLVT share, slices, utilization, four-state) | `checks/` |
