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

Signed off at run 021, release 1.1. Release 1.0 (run 019) signed off with
1.1 ps of hold at FF and a worst slew of 0.318 ns against 0.32 ns; release
1.1 gives the block its own margin for the chip's flat timing: hold at
least +5 ps at every corner in both modes, slew at most 0.304 ns and setup
at SS at least +20 ps (runs/021_hold_slew_margin.rst). Run 021 rebuilt the
clock tree and later stages on run 019's placement, with every stage
reading its parasitics before the SDC, hold margins by endpoint class and
a wider slew margin at global route, and routed to zero router
violations. On its final database and GDS, `signoff run signoff/sie.toml
--record` (run `sie021`) gave SIGNOFF PASS with the eleven goals of
`signoff/sie.toml` met and wrote the record (`runs/signoff.csv`); `signoff
run --release` (run `sie021r`) on the same database gave SIGNOFF PASS with
29 checks passed, and a clean-clone build (run 022) is in the section
"Release 1.1". The figures of the table come from run 021
unless a row names another run. Figures that rest on the typical-only SRAM
views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 11 bench runs pass | signoff `sie021` (bench) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie021`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie021`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.6% and 98.9% | signoff `sie021` | Met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors, listed in doc/verification.rst | signoff `sie021` | Met |
| Gate-level simulation | Bench passes on both netlists | 22 of 22 items, on the synthesis netlist and the routed netlist | signoff `sie021` (gatesim) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved, 6 of 6 items | signoff `sie021` (equiv) | Met |
| Netlist against RTL | Proved or simulated | Final netlist proved against the RTL, 6 of 6 items; own lockstep simulation: 279,766 clk_core and 124,342 clk_fabric cycles of the 11 bench runs, no mismatch, and 43,407 mismatches on a netlist with one gate changed | signoff `sie021` (rtl); `scripts/lockstep.py` (run 021) | Met |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie021` | Met |
| clk_core setup at SS | Slack 0 after routing; release 1.1 goal +20 ps in both modes | +38.1 ps at sign-off (func, SS; shift +493.2 ps); +36.06 ps at global route and +37.92 ps routed on the flow's timer (release 1.0: +29.8 ps) | signoff `sie021` (slack, goals); run 021 | Met, goal met |
| Hold | Slack 0 after routing; release 1.1 goal +5 ps at every corner in both modes, ports and SRAM pins included | +7.65 ps at FF, +15.3 ps at TT, +21.6 ps at SS, the same in both modes; worst at FF a shift path into `u_egress/g_word[4].word[38]`; 3,640 hold buffers from the tree and global-route stages (release 1.0: +1.1 ps at FF on `scan_in[1]`, 3,282 buffers) | signoff `sie021` (slack, goals); run 021 | Met, goal met |
| Slew | At most 0.32 ns; release 1.1 goal at most 0.304 ns at every corner in both modes | 0.2743 ns at FF, 0.2726 ns at SS, 0.2678 ns at TT, both modes, on `u_ingress/_3879_/B`; the check fails at a bound of 0.2 ns (release 1.0: 0.318 ns at FF) | signoff `sie021` (electrical); `make slew-margin` (run 021) | Met, goal met |
| clk_core skew | No target; port registers near the mean | Port registers 18.8 ps from the mean at SS (limit 44.45); all registers 102.0 ps at SS and 69.2 ps at FF, insertion 330.8 to 432.8 ps at SS (extracted) | signoff `sie021` (clocks); `scripts/clock_report.tcl` (run 021) | Measured |
| Cells | About 50,000 (limit file: 100,000) | 107,753 synthesized (97,772 logic cells, 14,908 registers); 110,092 placed | signoff `sie021` (size) | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% placed, 55.92% final | run 021, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009, signoff `sie021` (goals) | Frozen with the RTL |
| SLVT share | At most 35% of cells | 19.4% of 110,092 cells | run 021, `scripts/vt_share.py` | Met |
| Scan | 12 chains, chain 11 on clk_fabric | 14,908 scan flops in 12 chains, pattern shifted through all; fails on the corrupted netlist | run 021 final netlist, `scripts/scan_flush.py` | Met |
| Slice regions | Every sliced register inside | 13 of 13 registers (runs/019_slice_report.txt; run 021 keeps run 019's placement and passes the same check) | run 021 final database, `scripts/slice_report.tcl` | Met |
| Global routing | No overflow | 0; 845,336 um | run 021 | Met |
| Detailed routing | No violation on M1 to M7 | 0 after the eighth search-and-repair iteration, 1 h 4 min on 14 threads (first pass 30,718); 654,425 um of wire, 1,132,500 vias; routing check 6 of 6 | run 021; signoff `sie021` (routing) | Met |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Antennas | None | The kit has no antenna rules (N/A at sign-off) | signoff `sie021` | Not applicable |
| Power | Workload on the routed netlist | 95.57 mW at TT on the workload run (estimate, SRAM power from Liberty only) | signoff `sie021` (power) | Met |
| LVS | Clean | Clean, 7 of 7 items | signoff `sie021` (lvs) | Met |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | VDD 1.10% (7.72 mV), VSS 1.24% (8.70 mV) worst | signoff `sie021` (ir) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | Slack 36 of 36 items in both modes at SS, TT and FF; slew on every pin; capacitance worst 18.34 of 23.04 fF | signoff `sie021` (slack, electrical) | Met |
| DRC | No marker beyond a stock block's | None on the 94 of 468 windows that the deck draws; no wire, via, pin or cell of the database missing from the GDS | signoff `sie021` (drc) | Met on the drawn windows |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written from the run 021 final database, SPEF and Liberty at SS, TT and FF one session each, SDC of both modes resolved; `make check-views`: pass, Liberty within 0.673 ps of the block's timing at every corner, and each of the three broken views fails | `make views check-views` (run 021) | Met |

What stays open or thin, with its reason:

- Hold at FF is +7.65 ps at sign-off: the 5 ps goal and 2.65 ps more. A
  block's hold read 4 to 6 ps worse in flat chip timing than alone (the
  sign-off command's closing notes, section "asap7, at 20,000 cells and
  more"), so the chip keeps at least 1.65 ps on the worst internal path if
  its flat timing costs 6 ps. No flat chip timing was run.
- The hold margins of the repair at global route rest on the loss that run
  019 measured from that stage to the routing (runs/021_hold_slew_margin.rst);
  a change of floorplan or placement calls for that measurement again
  (`scripts/hold_endpoints.tcl`, `scripts/hold_classes.py`).
- The ECO's delay buffers (`ECO_BUFFERS=1`) stay off: their second router
  call did not converge in run 019, and run 021 needed none. The remedy of
  the sign-off command's closing notes for DRT-1231 was not tried.
- The DRC deck of the sign-off command runs on 94 of the die's 468
  windows, drawn by its seed; the other windows were not checked.
- The cell count, 107,753 synthesized cells, is twice the plan's 50,000
  (run 001); the limit of the size check is met.

The picture above shows the cells of the final database coloured by unit
(ingress orange and vector register yellow in the west, accumulator lanes
green, statistics banks light blue, normalizer pink, Cholesky tile brown and
its pivot unit red-orange, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store is the striped brown block
below the FACTOR SRAM, one word in every third row. The picture below
shows the routed metal of the GDS (M2 blue, M3 green, M4 red, M5 purple, M6
orange, M7 cyan). Both are made by the two scripts of `make pictures` from
the final database and GDS of run 021.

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
against the RTL (run 021: 6 of 6 items). The project's own lockstep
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

Run 021 rebuilt the stages from the clock tree on with `make grt
THREADS=12` (clock tree 8 minutes, global routing with its repair about
17), `make route THREADS=12` (the router 1 h 4 min at a peak of 37.8 GB,
beside a synthesis-to-global-route build of a clean clone) and `make gds
THREADS=8` (ECO, final database, final report and GDS, 6 minutes). Every
stage that repairs or reports timing reads its parasitics before the SDC,
as sign-off does (`flow/timing_order.tcl`), and the repair at global route
keeps hold margins by endpoint class and a slew margin of 35%, set from
what run 019 lost between global route and the extracted routing.

| Target | Stage | Output in `build/flow` |
|---|---|---|
| `synth` | Synthesis (OpenROAD-flow-scripts, Yosys with `read_slang`) | `1_synth.v`, `1_synth.odb` |
| `floorplan` | Outline, macros, pins, scan swap, power grid | `2_2_pdn.odb` |
| `place` | Slices, timing-driven global placement, scan chains, repair | `3_place.odb` |
| `cts` | Clock-gate copies, clock trees, SRAM clock pins, repair | `4_cts.odb` |
| `grt` | SRAM clock buffers, global routing, repair | `5_1_grt.odb` |
| `route` | Detailed routing on M2 to M7, first pass and search and repair until the router reports no violation; the stage fails otherwise | `5_2_route.odb` |
| (ECO) | Threshold-voltage swaps for setup, slew and hold on the routed database, with the SDC read after the SPEF as in sign-off; delay buffers with their nets routed again only with `ECO_BUFFERS=1` | `5_3_eco.odb` |
| `final` | Filler, supply connection, netlist, SDC, SPEF; then a timing report in a session of its own that reads each corner's SPEF and then the SDC | `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef`, `6_final_report.log` |
| `gds` | Stream with KLayout | `6_final.gds` |
| `views` | Hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF (one session a corner), SDC of each mode | `views/` |
| `check-views` | Every view read back in a fresh session, then three broken views that must fail | `views.work/check*` |
| `checks` | Own checks (scan flush, lockstep against the RTL, clock trees, SLVT share, slices, utilization, four-state, slew margin at SS, TT and FF in both modes) | `checks/` |
| `pictures` | The two pictures of this README | `doc/layout.png`, `doc/routed.png` |

## Hand-off views

`make views` writes the views that the chip takes into `views/` of the
build folder, and `make check-views` reads each of them back in a fresh
session (integration datasheet, sections 1 and 9). Both run after `make gds`
and are part of `make signoff`.

| View | Written by | Run 021 |
|---|---|---|
| `sie.gds` | Copy of the streamed final database | 182.7 MB |
| `sie.lef` | `flow/abstract.tcl`: abstract with obstructions on M1 to M7 only | 40 kB |
| `sie.v` | Copy of the final netlist | 22.4 MB |
| `sie_ss.lib`, `sie_tt.lib`, `sie_ff.lib` | `flow/views.tcl`, one session a corner: functional timing model | 172 kB each |
| `sie_ss.spef`, `sie_tt.spef`, `sie_ff.spef` | `flow/views.tcl`, extracted in the same session with the kit's rules | 184.0 MB each |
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
corner's arcs), and each of those runs must exit 1. On run 021 the check
passed (Liberty within 0.673 ps at SS, 0.650 ps at TT and 0.653 ps at FF
over 742 arcs), and each broken view failed. `python3 scripts/view_arcs.py`
prints a view's port arcs as the integration datasheet's section 5.2 gives
them.

## Release 1.1

Release 1.1 is the block of run 021 (runs/021_hold_slew_margin.rst). It
changes no RTL, testbench, constraint value, outline, floorplan or locked
limit against release 1.0. What changed, and why:

- Every stage that repairs or reports timing reads its parasitics before
  the SDC, as sign-off does (`flow/timing_order.tcl`, `flow/cts.tcl`,
  `flow/grt.tcl`, `flow/final_report.tcl`): `at_mean_arrival` picks the
  port budgets' reference register from the arrivals present when the SDC
  is read, and the global-route stage of release 1.0 read its worst hold
  as +12.00 ps where the sign-off order read +5.01 ps.
- Hold margins at global route by endpoint class, from what run 019 lost
  between the global-route estimate and the extracted routing: 12 ps for
  every endpoint, 21 ps at the twelve scan chain heads (up to 15.9 ps
  lost) and 31 ps at the SRAM inputs (up to 26.1 ps lost).
- Slew margin of the repair at global route from 20% to 35%: routed slew
  came out up to 1.46 times that stage's estimate, on an 82-load net of
  the Cholesky tile.
- The ECO aims at 6 ps of hold and may swap cells ahead of SRAM pins.
- Goals in `signoff/sie.toml` for hold (+5 ps at every corner in both
  modes) and setup at SS (+20 ps), and `make slew-margin` for the worst
  slew (0.304 ns at SS, TT and FF in both modes).

| Item | Value |
|---|---|
| Commit | `5748f4c` and later: flow, RTL, constraints and scripts as at `5b29257`, record (`runs/signoff.csv`) of run 021 written at `0ee899c`; later commits change documents only |
| Build | Run 021: `make grt THREADS=12` at `30f01a9` from run 019's placement, `make route THREADS=12`, `make gds THREADS=8` at `5b29257`, `make views check-views` and `make checks` |
| Sign-off of that build | `signoff run signoff/sie.toml --record` (`sie021`): SIGNOFF PASS, 28 checks passed, 11 of 11 goals; `--release` (`sie021r`): SIGNOFF PASS, 29 checks passed (lock and record included); not applicable: frozen, antenna, rebuilt, levels, faults |
| Against release 1.0 | Hold at FF +7.65 ps (was +1.1), TT +15.3 (+7.6), SS +21.6 (+13.5); setup at SS +38.1 ps (+29.8); worst slew 0.2743 ns at FF (0.318); 625 hold buffers at global route (278); cell area 15,407 um2 (15,349); wire 654,425 um (653,140); power 95.57 mW (95.49, estimate) |
| Clean-checkout run | Run 022 (runs/022_clean_checkout.rst): `git clone` at `30f01a9` into an empty folder beside the locked limits with an empty HOME, `make grt THREADS=12`; fast-forward to `5b29257`, `make route THREADS=12`; fast-forward to `5748f4c` (record and documents only), `make -j3 signoff THREADS=3 SIGNOFF_THREADS=6`: SIGNOFF PASS, 29 checks passed (lock and record included), 11 of 11 goals, every figure equal to run 021's and to this README's, router counts iteration for iteration the same, all own checks and `check-views` pass; 3 h 42 min including 41 minutes of waiting |
| Views | `views/` of run 021's build folder, written and read back by `make views check-views`; the integration datasheet gives their port arcs |
| Open items | None: every goal of release 1.1 is met and `signoff/pending` does not exist; thin margins are listed under "Targets and results" |

## Release 1.0

Release 1.0 is the block of run 019 (runs/019_hold_eco.rst).

| Item | Value |
|---|---|
| Commit | `4d98a03`, the last commit of release 1.0: flow, RTL, constraints and scripts as at `3eb0c02`, `signoff/pending` removed at `3f73894`, record (`runs/signoff.csv`) of run 019 written at `a957549`. `git checkout 4d98a03` and `make signoff` build release 1.0; the commits after it are release 1.1's |
| Build | `make signoff` from an empty build folder; stages up to routing at commit `6dc9c6a`, ECO and later at `3eb0c02`, whose flow inputs equal the release commit's |
| Sign-off of that build | `signoff run signoff/sie.toml --release` (`sie019r`): SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| Clean-checkout run | Run 020 (runs/020_clean_checkout.rst): `git clone` at `3f73894` into an empty folder with an empty HOME, `make route THREADS=12`, fast-forward to `3cd28fd` (record and documents only), `make -j3 signoff THREADS=4 SIGNOFF_THREADS=8`: SIGNOFF PASS, 28 checks passed (lock not applicable in the clone, which has no locked limits beside it), every figure equal to run 019's, all own checks and `check-views` pass; 2 h 25 min |
| Views | `views/` of that build folder, written and read back by `make views check-views` |
| Open items | None: `signoff/pending` is removed; thin margins are listed under "Targets and results" |
