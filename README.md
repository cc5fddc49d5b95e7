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

Not signed off. Run 018 rebuilt the current RTL (commit `dc67a3d`) from
an empty build folder at commit `0af210c` and routed it to convergence:
the router reported no violation after 2 h 45 min, every net routed. On
that final database the sign-off run `sie018` passes the netlist-against-RTL
comparison, LVS, electrical checks, setup at every corner and the rest,
but misses hold at FF by 2.7 ps on one scan-input port path, and DRC,
where the GDS broke the V1 end-cap rule 28,339 times: the ECO stage's
extraction had dropped the router's 187,814 patches from the database that
it wrote. The ECO now extracts in a session of its own, and the GDS of a
copy of the run with that change has no DRC marker beyond a stock block's
(runs/018_store_spacing.rst). The
figures of the table come from run 018 unless a row names another run.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 11 bench runs pass | signoff `sie-function` (bench) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie-function`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie-function`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.6% and 98.9% | signoff `sie-function` | Met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff `sie-function` | Met, 4 survivors listed in doc/verification.rst |
| Gate-level simulation | Bench passes on both netlists | 22 of 22 items, on the synthesis netlist and the routed netlist | signoff `sie018` (gatesim) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved, 6 of 6 items | signoff `sie018` (equiv) | Met |
| Netlist against RTL | Proved or simulated | Final netlist of the current RTL proved against it, no unproved point; own lockstep simulation of the final netlist: 279,766 clk_core and 124,342 clk_fabric cycles of the 11 bench runs, no mismatch | signoff `sie018` (rtl); `scripts/lockstep.py` (run 018) | Met (the pending row is to be removed) |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie018` | Met |
| clk_core setup at SS | Slack 0 after routing | +9.8 ps placed, +31.91 ps at global route, +20.42 ps routed and extracted on the flow's timer; sign-off setup passes at SS, TT and FF in both modes | run 018; signoff `sie018` (slack) | Met |
| Hold at FF | Slack 0 after routing | +12.00 ps at global route and +2.75 ps routed on the flow's timer; sign-off -2.7 ps on one path from `scan_in[1]` to the first flop of chain 1, both modes; 3,282 hold buffers (7,503 in run 015) | run 018; signoff `sie018` (slack) | Missed by 2.7 ps, fix planned in the ECO stage |
| clk_core skew | No target; port registers near the mean | 99.2 ps at SS and 76.6 ps at FF, insertion 351.4 to 450.6 ps at SS (extracted) | run 015, `scripts/clock_report.tcl` | Measured |
| Cells | About 50,000 (limit file: 100,000) | 108,000 synthesized (98,135 logic cells, 14,922 registers); 114,139 in the final netlist | signoff `sie-eco` (size), run 015 | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% placed, 56.68% final | run 015, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009 | Frozen with the RTL |
| SLVT share | At most 35% of cells | 17.7% of 114,139 cells | run 015, `scripts/vt_share.py` | Met |
| Scan | 12 chains, chain 11 on clk_fabric | 14,908 scan flops in 12 chains, pattern shifted through all; fails on the corrupted netlist | run 018 final netlist, `scripts/scan_flush.py` | Met |
| Slice regions | Every sliced register inside | 13 of 13 registers | run 015 final database, `scripts/slice_report.tcl` | Met |
| Global routing | No overflow | 0, after one extra iteration; 845,450 um | run 018 | Met |
| Detailed routing | No violation on M1 to M7 | 0 after the sixth search-and-repair iteration, 2 h 45 min on 14 threads (first pass 30,510); 653,139 um of wire, 1,128,994 vias | run 018 | Met on the router; the routing check of `sie018` was stopped unfinished at the end of the session |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Antennas | None | None (the kit has no antenna rules) | run 015 | Met |
| Power | Workload on the routed netlist | 95.86 mW at TT on the workload run (estimate, SRAM power from Liberty only) | signoff `sie` (run 015) | Met |
| LVS | Clean | Clean: 7 of 8 items, the eighth being the pending row under which nothing fails now | signoff `sie018` (lvs) | Met (the pending row is to be removed) |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | VDD 1.10% (7.7 mV), VSS 1.27% (8.9 mV) worst | signoff `sie` (run 015) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | After the ECO, slack passes on all 36 items in both modes at SS, TT and FF, and slew on every pin (worst 0.2896 ns at SS, limit 0.32 ns); clocks, corners and parasitics pass after it, and sdc, constrained and exceptions in the whole run before it | signoff `sie` and `sie-eco` (run 015) | Met |
| DRC | No marker beyond a stock block's | Run 018 as streamed: V1.M2.EN.2 28,339, M3.S.6 1,792, M2.S.6 278 and 12 more, because the ECO stage's extraction dropped the router's 187,814 patches; with the ECO extracting in a session of its own, the GDS of the same routing has no marker beyond a stock block's on the 94 windows (the one failed item is the pending row, now removed) | signoff `sie018` and `drc018b` (`--only drc`, build/flow018b) | Met on the rebuilt GDS; a whole run with the new ECO stage is still to come |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written from the run 018 final database, SPEF and Liberty at SS, TT and FF one session each, SDC of both modes resolved; `make check-views`: pass, Liberty within 0.72 ps of the block's timing at every corner, and each of the three broken views fails | `make views check-views` (run 018) | Written from a database that misses DRC and one hold path |

The picture above shows the cells of the final database coloured by unit
(ingress orange and vector register yellow in the west, accumulator lanes
green, statistics banks light blue, normalizer pink, Cholesky tile brown and
its pivot unit red-orange, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store is the striped brown block
below the FACTOR SRAM, one word in every third row. The picture below
shows the routed metal of the GDS (M2 blue, M3 green, M4 red, M5 purple, M6
orange, M7 cyan). Both are made by the two scripts of `make pictures` from
the final database and GDS of run 018 (the GDS before the ECO change, so
without the router's patches, which the picture's scale does not show).

![Routed metal](doc/routed.png)

## RTL freeze

The RTL was frozen at commit `01e2037`. The outline is frozen with it: die
254.07 x 170.91 um (43,423 um2) and core 249.75 x 166.59 um (41,606 um2),
from (2.16, 2.16) to (251.91, 168.75) um. `make check-floorplan`, which CI
runs, fails on any other outline. From freeze, coverage runs in CI with the
bench, and any later RTL change needs a reason from a report, a review
finding or a failing test. Two changes followed, each for a report of the
netlist-against-RTL check: commit `d061446` removed registers that held the
same next state as another register (run 016), and commit `dc67a3d` made the
remaining registers keep their names through synthesis and dropped bits that
equal another bit or are never used (run 017). Ports and behaviour are
unchanged, and the bench, coverage and mutants pass on both.

## Layout of the repository

| Folder         | Contents                                                         |
|----------------|------------------------------------------------------------------|
| `doc/`         | Specification, interface, review table, integration datasheet    |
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

The netlist-against-RTL item of the command left registers without a
partner on the run 015 netlist, where synthesis had merged, recoded or
renamed them. The RTL has since been changed so that synthesis keeps every
register under its own name (doc/verification.rst, section 4), and the
item is open until a final netlist of that RTL is compared. The project's
own lockstep simulation, `scripts/lockstep.py` (doc/verification.rst,
section 4.1), runs the bench on the RTL and a gate netlist side by side and
compares every output after every clock edge. `make checks` runs it, once
as it is and once on a netlist with one gate changed, where it must fail.
It shows equality only in what the bench reaches and proves nothing beyond
that.

## Test

The test command, which CI runs, is:

    make -j3 ci

It runs the model's self-test and accuracy report, `signoff run
signoff/sie.toml --only lock,design,bench,coverage,mutants`, the four-state
check `scripts/xcheck.sh` (and its run without reset, which must fail), the
flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
pin), `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl` (outline, macros, pins and scan chains). The
three groups run side by side. CI builds in `build/ci` and places without
the timing-driven and routability-driven modes (`PLACE_MODE=fast` in
`flow/place.tcl`): the early run judges the constraints, exceptions and
taps with ideal clocks and no parasitics, and reads no slack and no
congestion, while those two modes took about 30 of CI's 52 minutes. The
release flow (`make signoff`) always places in both modes. In a clean
worktree with an empty HOME, `.ci/run` passed in 19 min 40 s on 6 threads
(synthesis 13.5 minutes, beside a rebuild of the block on 12 threads;
global placement 3 minutes; the mutants 5 minutes in parallel).

## Flow

`make signoff` builds every stage from synthesis to GDS in `build/flow`,
writes the hand-off views, runs the project's own checks and then `signoff
run signoff/sie.toml`. Each stage saves its database and runs again only
when the content of its inputs changes. Stages run on 6 threads by
default (`THREADS`), global routing and the ECO on 12 (`ROUTE_THREADS`) and
detailed routing on 14 (`DROUTE_THREADS`), alone on the machine, since its
35 GB bind before the cores do.

Run 015 rebuilt the block this way from an empty build folder with
`THREADS=8`. Synthesis to the clock trees took 56 minutes, global routing
to the own checks 1 h 41 min, and the sign-off run 58 minutes, 3 h 36 min
in all. The run was stopped once after the first global route, to take a
new layer adjustment (runs/015_clean_rebuild.rst), and its sign-off was
started by hand with `--record`. Detailed routing set the peak memory, 35.3
GB, and the sign-off run peaked at 11.3 GB.

Detailed routing to convergence is one call of the router, since a second
call on a routed database stopped with a pin-access error (run 016). Run
018 rebuilt the current RTL from an empty build folder with `THREADS=12`:
synthesis to global routing took 1 h 36 min, and the router, alone on 14
threads, reached zero violations in 2 h 45 min (first pass 47 minutes,
first repair iteration 57, second 28, third 15, then three short ones) at a
peak of 37.9 GB. The ECO, final database and GDS took 8.5 minutes more, so
one session reaches the GDS from an empty folder in about 4 h 30 min. Views,
own checks and the sign-off run follow (about 1 h 40 min more in run 015).

| Target | Stage | Output in `build/flow` |
|---|---|---|
| `synth` | Synthesis (OpenROAD-flow-scripts, Yosys with `read_slang`) | `1_synth.v`, `1_synth.odb` |
| `floorplan` | Outline, macros, pins, scan swap, power grid | `2_2_pdn.odb` |
| `place` | Slices, timing-driven global placement, scan chains, repair | `3_place.odb` |
| `cts` | Clock-gate copies, clock trees, SRAM clock pins, repair | `4_cts.odb` |
| `grt` | SRAM clock buffers, global routing, repair | `5_1_grt.odb` |
| `route` | Detailed routing on M2 to M7, first pass and search and repair until the router reports no violation; the stage fails otherwise | `5_2_route.odb` |
| (ECO) | Threshold-voltage swaps for setup, slew and hold on the routed database | `5_3_eco.odb` |
| `final` | Filler, supply connection, netlist, SDC, SPEF | `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef` |
| `gds` | Stream with KLayout | `6_final.gds` |
| `views` | Hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF (one session a corner), SDC of each mode | `views/` |
| `check-views` | Every view read back in a fresh session, then three broken views that must fail | `views.work/check*` |
| `checks` | Own checks (scan flush, lockstep against the RTL, clock trees, SLVT share, slices, utilization, four-state) | `checks/` |
| `pictures` | The two pictures of this README | `doc/layout.png`, `doc/routed.png` |

## Hand-off views

`make views` writes the views that the chip takes into `views/` of the
build folder, and `make check-views` reads each of them back in a fresh
session (integration datasheet, sections 1 and 9). Both run after `make gds`
and are part of `make signoff`.

| View | Written by | Run 015 |
|---|---|---|
| `sie.gds` | Copy of the streamed final database | 172.6 MB |
| `sie.lef` | `flow/abstract.tcl`: abstract with obstructions on M1 to M7 only | 40 kB, 30 s |
| `sie.v` | Copy of the final netlist | 22.9 MB |
| `sie_ss.lib`, `sie_tt.lib`, `sie_ff.lib` | `flow/views.tcl`, one session a corner: functional timing model | 172 kB each |
| `sie_ss.spef`, `sie_tt.spef`, `sie_ff.spef` | `flow/views.tcl`, extracted in the same session with the kit's rules | 189 MB each, 4 to 4.5 minutes a corner with its Liberty |
| `sie_func.sdc`, `sie_shift.sdc` | `flow/view_sdc.tcl`: the mode's SDC read with SS, TT and FF loaded and written back | 110 kB each, 4 minutes a mode |

`make views` took 21 minutes on 2 threads and at most 3.4 GB in one
session. `scripts/check_views.py` compares the GDS outline with the LEF and
the die, every LEF pin with the database, the netlist's ports with the LEF,
each Liberty arc with the block's own port timing at its corner and SPEF
(within 2 ps), and reads each SDC on the final netlist, where no object may
be unmatched and check_setup must be clean. It exits 1 when a view differs
and 2 when it cannot run. `make check-views` then breaks one view at a time
(a moved pin, an SDC naming a missing port, a fast view holding the slow
corner's arcs), and each of those runs must exit 1. On run 015 the check
passed, and `make check-views` took 19 minutes, 12 of them in the three
Liberty sessions.
