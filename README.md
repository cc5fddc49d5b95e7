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

Signed off at run 019. Run 019 rebuilt the block from an empty build
folder and routed it to zero router violations; its ECO stage moved hold
at FF from -3.80 ps to +0.03 ps on the flow's timer with three
threshold-voltage swaps and no routing change (runs/019_hold_eco.rst). On
that final database and GDS, `signoff run signoff/sie.toml --record` (run
`sie019`) gave SIGNOFF PASS and wrote the record (`runs/signoff.csv`).
`signoff run signoff/sie.toml --release` on the same database (run
`sie019r`, release bars, nothing open) then gave SIGNOFF PASS with 29
checks passed, the record among them. Run 020 repeated the whole build
with `make signoff` from a clean clone and an empty build folder, and gave
SIGNOFF PASS with the same figures (runs/020_clean_checkout.rst). The figures of the table come from
run 019 unless a row names another run. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 11 bench runs pass | signoff `sie019` (bench) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie019`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie019`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.6% and 98.9% | signoff `sie019` | Met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors, listed in doc/verification.rst | signoff `sie019` | Met |
| Gate-level simulation | Bench passes on both netlists | 22 of 22 items, on the synthesis netlist and the routed netlist | signoff `sie019` (gatesim) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved, 6 of 6 items | signoff `sie019` (equiv) | Met |
| Netlist against RTL | Proved or simulated | Final netlist proved against the RTL, 6 of 6 items; own lockstep simulation: 279,766 clk_core and 124,342 clk_fabric cycles of the 11 bench runs, no mismatch, and 43,407 mismatches on a netlist with one gate changed | signoff `sie019` (rtl); `scripts/lockstep.py` (run 019) | Met |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie019` | Met |
| clk_core setup at SS | Slack 0 after routing | +29.8 ps at sign-off (func, SS); +31.91 ps at global route and +29.81 ps routed on the flow's timer | signoff `sie019` (slack); run 019 | Met |
| Hold at FF | Slack 0 after routing | +1.1 ps at sign-off, on the path from `scan_in[1]` to the first flop of chain 1, both modes (run 018: -2.7 ps); 3,282 hold buffers from the tree and global-route stages, 3 threshold-voltage swaps in the ECO | signoff `sie019` (slack); run 019 | Met, with less margin than the 5 ps that the ECO aims at (see below) |
| clk_core skew | No target; port registers near the mean | Port registers 19.4 ps from the mean at SS (limit 44.45); all registers 102.9 ps at SS and 71.4 ps at FF, insertion 331.6 to 434.5 ps at SS (extracted) | signoff `sie019` (clocks); `scripts/clock_report.tcl` (run 019) | Measured |
| Cells | About 50,000 (limit file: 100,000) | 107,753 synthesized (97,772 logic cells, 14,908 registers); 109,546 placed | signoff `sie019` (size) | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% placed, 55.78% final | run 019, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009, signoff `sie019` (goals) | Frozen with the RTL |
| SLVT share | At most 35% of cells | 19.4% of 109,546 cells | run 019, `scripts/vt_share.py` | Met |
| Scan | 12 chains, chain 11 on clk_fabric | 14,908 scan flops in 12 chains, pattern shifted through all; fails on the corrupted netlist | run 019 final netlist, `scripts/scan_flush.py` | Met |
| Slice regions | Every sliced register inside | 13 of 13 registers (runs/019_slice_report.txt) | run 019 final database, `scripts/slice_report.tcl` | Met |
| Global routing | No overflow | 0, after one extra iteration; 845,450 um | run 019 | Met |
| Detailed routing | No violation on M1 to M7 | 0 after the sixth search-and-repair iteration, 1 h 0 min on 14 threads (first pass 30,510); 653,139 um of wire, 1,128,994 vias; routing check 6 of 6 | run 019; signoff `sie019` (routing) | Met |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Antennas | None | The kit has no antenna rules (N/A at sign-off) | signoff `sie019` | Not applicable |
| Power | Workload on the routed netlist | 95.49 mW at TT on the workload run (estimate, SRAM power from Liberty only) | signoff `sie019` (power) | Met |
| LVS | Clean | Clean, 7 of 7 items | signoff `sie019` (lvs) | Met |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | VDD 1.10% (7.72 mV), VSS 1.24% (8.70 mV) worst | signoff `sie019` (ir) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | Slack 36 of 36 items in both modes at SS, TT and FF; slew on every pin, worst 0.318 ns at FF against 0.32 ns; capacitance worst 18.74 of 23.04 fF | signoff `sie019` (slack, electrical) | Met |
| DRC | No marker beyond a stock block's | None on the 94 of 468 windows that the deck draws; no wire, via, pin or cell of the database missing from the GDS | signoff `sie019` (drc) | Met on the drawn windows |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written from the run 019 final database, SPEF and Liberty at SS, TT and FF one session each, SDC of both modes resolved; `make check-views`: pass, Liberty within 0.723 ps of the block's timing at every corner, and each of the three broken views fails | `make views check-views` (run 019) | Met |

What stays open or thin, with its reason:

- Hold at FF is +1.1 ps at sign-off, on the `scan_in[1]` port path (and
  +7.6 ps at TT). The ECO aims at 5 ps, because a block's hold read 4 to 6
  ps worse in flat chip timing (the sign-off command's closing notes,
  section "asap7, at 20,000 cells and more"). No cell on that path can be
  slowed by a threshold-voltage swap any more, and the delay buffer that
  would give the margin needs a second router call on the whole block,
  which did not converge in run 019 (1,847 violations left). The chip must
  therefore keep its `scan_in` timing at or above the budget of the
  integration notes, section 5.2, at FF.
- Slew at FF reaches 0.318 ns on one pin (`u_chol_tile/_72933_/A3`)
  against the limit of 0.32 ns.
- The DRC deck of the sign-off command runs on 94 of the die's 468
  windows, drawn by its seed; the other windows were not checked.
- The cell count, 107,753 synthesized cells, is twice the plan's 50,000
  (run 001); the limit of the size check is met.
- The final stage's own timing report (`6_final.log`) reads the SDC before
  the SPEF, so its port-path hold figures differ from sign-off's; it
  decides nothing.

The picture above shows the cells of the final database coloured by unit
(ingress orange and vector register yellow in the west, accumulator lanes
green, statistics banks light blue, normalizer pink, Cholesky tile brown and
its pivot unit red-orange, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store is the striped brown block
below the FACTOR SRAM, one word in every third row. The picture below
shows the routed metal of the GDS (M2 blue, M3 green, M4 red, M5 purple, M6
orange, M7 cyan). Both are made by the two scripts of `make pictures` from
the final database and GDS of run 019.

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

The sign-off command's netlist-against-RTL item proves the final netlist
against the RTL (run 019: 6 of 6 items). The project's own lockstep
simulation, `scripts/lockstep.py` (doc/verification.rst, section 4.1),
runs the bench on the RTL and a gate netlist side by side and compares
every output after every clock edge. `make checks` runs it, once as it is
and once on a netlist with one gate changed, where it must fail. It shows
equality only in what the bench reaches and proves nothing beyond that.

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
call on a routed database starts pin access again on every net (runs 016
and 019). Run 019 rebuilt the block from an empty build folder with
`make route THREADS=12` and then `make -j3 signoff THREADS=4
SIGNOFF_THREADS=8`: synthesis to global routing took 46 minutes
(synthesis 3, global placement 18, repair 2.5, clock tree 8, global
routing 14), the router, alone on 14 threads, reached zero violations in
1 h 0 min at a peak of 37.2 GB, and ECO, final database and GDS took 10
minutes. The sign-off run then took about 22 minutes on 8 cores (its longest item, routing, 1,323 s) beside the views
and own checks (run 018's machine was slower: the router took 2 h 45 min
there). The ECO stage's delay buffers for hold (`ECO_BUFFERS=1`) are off,
because their second router call did not converge (run 019).

| Target | Stage | Output in `build/flow` |
|---|---|---|
| `synth` | Synthesis (OpenROAD-flow-scripts, Yosys with `read_slang`) | `1_synth.v`, `1_synth.odb` |
| `floorplan` | Outline, macros, pins, scan swap, power grid | `2_2_pdn.odb` |
| `place` | Slices, timing-driven global placement, scan chains, repair | `3_place.odb` |
| `cts` | Clock-gate copies, clock trees, SRAM clock pins, repair | `4_cts.odb` |
| `grt` | SRAM clock buffers, global routing, repair | `5_1_grt.odb` |
| `route` | Detailed routing on M2 to M7, first pass and search and repair until the router reports no violation; the stage fails otherwise | `5_2_route.odb` |
| (ECO) | Threshold-voltage swaps for setup, slew and hold on the routed database, with the SDC read after the SPEF as in sign-off; delay buffers with their nets routed again only with `ECO_BUFFERS=1` | `5_3_eco.odb` |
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

| View | Written by | Run 019 |
|---|---|---|
| `sie.gds` | Copy of the streamed final database | 182.4 MB |
| `sie.lef` | `flow/abstract.tcl`: abstract with obstructions on M1 to M7 only | 40 kB |
| `sie.v` | Copy of the final netlist | 22.3 MB |
| `sie_ss.lib`, `sie_tt.lib`, `sie_ff.lib` | `flow/views.tcl`, one session a corner: functional timing model | 172 kB each |
| `sie_ss.spef`, `sie_tt.spef`, `sie_ff.spef` | `flow/views.tcl`, extracted in the same session with the kit's rules | 183.3 MB each |
| `sie_func.sdc`, `sie_shift.sdc` | `flow/view_sdc.tcl`: the mode's SDC read with SS, TT and FF loaded and written back | 111 kB each |

In run 015, `make views` took 21 minutes on 2 threads and at most 3.4 GB
in one session (run 019 wrote them beside the sign-off run and the own
checks, so its times are not comparable). `scripts/check_views.py` compares the GDS outline with the LEF and
the die, every LEF pin with the database, the netlist's ports with the LEF,
each Liberty arc with the block's own port timing at its corner and SPEF
(within 2 ps), and reads each SDC on the final netlist, where no object may
be unmatched and check_setup must be clean. It exits 1 when a view differs
and 2 when it cannot run. `make check-views` then breaks one view at a time
(a moved pin, an SDC naming a missing port, a fast view holding the slow
corner's arcs), and each of those runs must exit 1. On run 019 the check
passed (Liberty within 0.723 ps at SS, 0.694 ps at TT and 0.714 ps at FF
over 742 arcs), and each broken view failed.

## Release 1.0

Release 1.0 is the block of run 019 (runs/019_hold_eco.rst).

| Item | Value |
|---|---|
| Commit | `a957549` and later: flow, RTL, constraints and scripts unchanged since `3eb0c02`, `signoff/pending` removed at `3f73894`, record (`runs/signoff.csv`) of run 019 written at `a957549`; later commits change documents only |
| Build | `make signoff` from an empty build folder; stages up to routing at commit `6dc9c6a`, ECO and later at `3eb0c02`, whose flow inputs equal the release commit's |
| Sign-off of that build | `signoff run signoff/sie.toml --release` (`sie019r`): SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| Clean-checkout run | Run 020 (runs/020_clean_checkout.rst): `git clone` at `3f73894` into an empty folder with an empty HOME, `make route THREADS=12`, fast-forward to `3cd28fd` (record and documents only), `make -j3 signoff THREADS=4 SIGNOFF_THREADS=8`: SIGNOFF PASS, 28 checks passed (lock not applicable in the clone, which has no locked limits beside it), every figure equal to run 019's, all own checks and `check-views` pass; 2 h 25 min |
| Views | `views/` of that build folder, written and read back by `make views check-views` |
| Open items | None: `signoff/pending` is removed; thin margins are listed under "Targets and results" |
