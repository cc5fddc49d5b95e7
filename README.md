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

Release 1.5 is the current release (section "Release 1.5",
runs/031_release_1_5.rst). It is a new layout of the RTL of commit
`e9a945f`, whose egress sends every packet formed after a core reset when
the port held a beat through that reset (interface document, sections 4.1
and 4.3). It was built from an empty build folder in run 031 and routed to
zero router violations, and one metal-only change on its spare cells then
mends hold at FF on the path from `scan_in[6]` (`make release`). On that
database and GDS (`build/release`), `signoff run signoff/sie.toml --record
-D flow=release` (run `sie031`) gave SIGNOFF PASS, 29 passed, with the
eleven goals of `signoff/sie.toml` met, and wrote the record
(`runs/signoff.csv`), and the `--release` run (`sie031r`) gave
SIGNOFF PASS, 30 passed, with the record compared (17 of 17). Release 1.1 (run 021) gave the block its own margin for the
chip's flat timing: hold at least +5 ps at every corner in both modes, slew
at most 0.304 ns and setup at SS at least +20 ps. Release 1.2 (run 024)
added 88 clusters of spare cells to the base layers (specification, section
9, "Spare cells"), so that a late change of function can be made in metal
alone. The figures of the table come from run 031 and its sign-off
`sie031` unless a row names another run. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | All 12 bench runs pass, the fabric-reset cases of `reset_fabric` and the held-beat and overlap cases of `reset_core` included; the bench fails on each of the four faults of `signoff/sie.toml` | signoff `sie031` (bench, faults) | Met |
| Throughput | At most 2,400 cycles a subband | 2,352 | signoff `sie031`, workload run | Met |
| Solve time | At most 4,704 cycles a pass | 4,534 (bench), 4,516 (schedule model) | signoff `sie031`; `model/tile_schedule.py` | Met |
| Pivot rs to next column | At most 12 cycles | 11 | tile RTL and schedule model | Met |
| Coverage | 90% of lines and branches | 99.81% and 99.25% | signoff `sie031` | Met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors, listed in doc/verification.rst | signoff `sie031` | Met |
| Gate-level simulation | Bench passes on both netlists | 24 of 24 items, on the synthesis netlist and the routed netlist | signoff `sie031` (gatesim) | Met |
| Equivalence | Final netlist equals the synthesis netlist | Proved, 6 of 6 items (14,930 registers), the spare inverter pair of the metal-only change included | signoff `sie031` (equiv) | Met |
| Netlist against RTL | Proved or simulated | Final netlist proved against the RTL, 6 of 6 items; own lockstep simulation: 501,834 clk_core and 223,050 clk_fabric cycles of the 12 bench runs, no mismatch, and the netlist with one gate changed fails | signoff `sie031` (rtl); `scripts/lockstep.py` (run 031) | Met |
| Crossings | Every crossing listed with its scheme | 2 schemes, 4 of 4 items | signoff `sie031` | Met |
| clk_core setup at SS | Slack 0 after routing; release 1.1 goal +20 ps in both modes | +28.57 ps at sign-off (func, SS; shift +493.5 ps); +31.21 ps at global route and +28.57 ps routed on the flow's timer, no ECO swap for setup | signoff `sie031` (slack, goals); run 031 | Met, goal met |
| Hold | Slack 0 after routing; release 1.1 goal +5 ps at every corner in both modes, ports and SRAM pins included | +6.53 ps at FF, +13.97 ps at TT, +19.44 ps at SS, the same in both modes; +4.44 ps at FF on the flow's database before the metal-only change (`sie031flow`) | signoff `sie031` (slack, goals) | Met, goal met |
| Slew | At most 0.32 ns; release 1.1 goal at most 0.304 ns at every corner in both modes | 0.2538 ns at SS (`u_egress/_6352_/A1`), 0.2530 ns at FF, 0.2434 ns at TT, both modes | signoff `sie031` (electrical); `make slew-margin` (run 031) | Met, goal met |
| clk_core skew | No target; port registers near the mean | Port registers 22.2 ps from the mean at SS (limit 44.45); all registers 103.6 ps at SS, insertion 361.1 to 464.7 ps at SS (extracted) | signoff `sie031` (clocks); `scripts/clock_report.tcl` (run 031) | Measured |
| Cells | About 50,000 (limit file: 100,000) | 108,651 synthesized (98,540 logic cells, 14,930 registers); 113,023 placed, 1,496 of them spares | signoff `sie031` (size) | Missed against the plan, see run 001; size check passes |
| Utilization | 54%, all instance area over core | 54% at floorplan, 56.66% final with the spares | run 031, `scripts/utilization.tcl` | Met at floorplan |
| Outline | About 1.5:1, west to east | Die 254.07 x 170.91 um (1.487), core 249.75 x 166.59 um | run 009, signoff `sie031` | Frozen with the RTL |
| SLVT share | At most 35% of cells | 18.5% of 113,023 cells | run 031, `scripts/vt_share.py` | Met |
| Scan | 12 chains, chain 11 on clk_fabric | 14,930 scan flops in 12 chains (eight of 1,348 and three of 1,349 on clk_core, 99 on clk_fabric), pattern shifted through all; fails on the corrupted netlist; the 176 spare flops are on no chain | run 031 release netlist, `scripts/scan_flush.py` | Met |
| Slice regions | Every sliced register inside | 13 of 13 registers | run 031 release database, `scripts/slice_report.tcl` | Met |
| Global routing | No overflow | 0; 856,582 um | run 031 | Met |
| Detailed routing | No violation on M1 to M7 | 0 after the eighth pass, 1 h 4 min on 14 threads (first pass 29,903); 662,730 um of wire at sign-off, 1,152,236 vias from the router; routing check 6 of 6 | run 031; signoff `sie031` (routing) | Met |
| Accuracy of C | Error within the model's bound | 3.0% mean at the minimum load 256 | `python3 model/sie_model.py --report` | Met |
| Spare cells | About 1% of the cells, every logic cell within 25 um of a cluster, usable by a change in metal alone | 88 clusters of 17 cells (1,496 cells, 186.0 um2), two inverters of `spare_c29` taken by the release's metal-only change; largest distance 23.11 um, and no spare kind left beyond 25 um | `make spares` (run 031) | Met |
| Antennas | None | The kit has no antenna rules (N/A at sign-off) | signoff `sie031` | Not applicable |
| Power | Workload on the routed netlist | 95.68 mW at TT on the workload run (estimate, SRAM power from Liberty only) | signoff `sie031` (power) | Met |
| LVS | Clean | Clean, 7 of 7 items | signoff `sie031` (lvs) | Met |
| Static IR drop | At most 3% per rail, fed at the chip's M8 crossings | VDD 1.10% (7.72 mV), VSS 1.35% (9.44 mV) worst | signoff `sie031` (ir) | Met (SRAM currents estimated) |
| Timing sign-off | Slack 0 in both modes at every corner | Slack 36 of 36 items in both modes at SS, TT and FF; slew on every pin; capacitance worst 17.27 of 23.04 fF | signoff `sie031` (slack, electrical) | Met |
| DRC | No marker beyond a stock block's | None on the 94 of 468 windows that the deck draws; no wire, via, pin or cell of the database missing from the GDS | signoff `sie031` (drc) | Met on the drawn windows |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | All written from the release database, SPEF and Liberty at SS, TT and FF one session each, SDC of both modes resolved; `make check-views`: pass, Liberty within 1.063 ps of the block's timing at every corner, and each of the three broken views fails | `make views check-views` (run 031) | Met |

What stays open or thin, with its reason:

- Hold at FF is +6.53 ps at sign-off, 1.53 ps over the goal, and only
  after the metal-only change: on the flow's database the path from
  `scan_in[6]` to its chain head read +4.44 ps at sign-off, 1.28 ps below
  the flow's own timer, and the ECO found no cell to slow on it. Its
  global-route margin was 21 ps. The global-route hold margins by endpoint
  class were not measured again on run 031's routing. A block's hold read
  4 to 6 ps worse in flat chip timing than alone (the sign-off command's
  closing notes, section "asap7, at 20,000 cells and more"), and no flat
  chip timing was run.
- The ECO's own swap loop stands in for repair_timing, which stopped with a
  segmentation fault on the routed database (run 030). In run 031 it made
  no setup swap and two hold swaps.
- The sign-off bench runs the reset cases on the default build (ACC_LANES
  = 2). One-lane copies of the bench, built by hand in runs 030 and 031,
  passed the fabric-reset, held-beat and overlap cases on the mended egress
  and failed on the old ones; they are not part of the sign-off or CI.
  Which beat is at the port at a reset edge, and when the overlap cases'
  packet is formed, follow the RTL's latency (doc/verification.rst,
  section 1.2), and no case has a status beat transferred at a fabric
  reset edge. The fabric-reset mend counts on clk_fabric being the slower
  clock, as the interface document gives it (2.0 ns against 889 ps).
- The metal-only stage's scratch router does not apply corner spacing
  against the held wiring of the other nets. The stage finds such markers
  with the router's checker after each round and routes again round a
  keep-out (release 1.5: three markers on the changed nets in the first
  round, none in the second). The whole-block router was not run as a
  comparison.
- Release 1.3 (section "Release 1.3") was signed off on its own database
  but not released, and its own checks, views, `--release` run and
  clean-clone build were not run.
- The ECO's delay buffers (`ECO_BUFFERS=1`) stay off: their second router
  call did not converge in run 019.
- The DRC deck of the sign-off command runs on 94 of the die's 468
  windows, drawn by its seed. Further seeds were drawn on release 1.2's GDS
  (run 027, 321 windows in all), not on release 1.5's.
- No clean-clone `make signoff` was run at release 1.5's commit; the
  release's database was built in the working checkout from an empty build
  folder.
- The cell count, 108,651 synthesized cells, is twice the plan's 50,000
  (run 001); the limit of the size check is met.

The picture above shows the cells of the final database coloured by unit
(ingress orange and vector register yellow in the west, accumulator lanes
green, statistics banks light blue, normalizer pink, Cholesky tile brown and
its pivot unit red-orange, multiply array blue and egress purple in the
east) and the SRAMs in grey. The column store is the striped brown block
below the FACTOR SRAM, one word in every third row. The picture below
shows the routed metal of the GDS (M2 blue, M3 green, M4 red, M5 purple, M6
orange, M7 cyan). Both are made by the two scripts of `make pictures` from
the release database and GDS of run 031.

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
`scripts/check_floorplan.tcl` (outline, macros, pins, scan chains and the
88 spare clusters with their mix), and `make spare-probes`, in which the
placement's `check_setup`, the scan stitch and the floorplan check must
stop on a scan flop without the spare prefix. The
three groups run side by side. CI builds in `build/ci` and places without
the timing-driven and routability-driven modes (`PLACE_MODE=fast` in
`flow/place.tcl`): the early run judges the constraints, exceptions and
taps with ideal clocks and no parasitics, and reads no slack and no
congestion, while those two modes took about 30 of CI's 52 minutes. The
release flow (`make signoff`) always places in both modes. In a fresh clone at `6303da8` with an empty HOME, `.ci/run` passed in
443 s (7 min 23 s), beside no other run.

## Flow

`make signoff` builds every stage from synthesis to GDS in `build/flow`,
makes the release's metal-only change into `build/release` (`make
release`), and there writes the hand-off views, runs the project's own
checks and `signoff run signoff/sie.toml`. Each stage saves its database and runs again only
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

Run 024 built release 1.2 in a clean clone: `make grt THREADS=4`
(synthesis to global route in 54 minutes, beside run 023's build of the
same stages), `make route THREADS=14` (the router 54 minutes at a peak of
38.6 GB, alone), `make gds THREADS=14` (ECO, final database, final report
and GDS, 6 minutes) and `make -j3 signoff THREADS=3 SIGNOFF_THREADS=5` (the
sign-off run about 34 minutes beside the views, the own checks and a second
sign-off run). The spares are inserted after global placement
(`flow/spares.tcl`, 4 seconds), so global placement itself is unchanged.
`make metal-eco` makes a metal-only change on the final database in about
11 minutes, in two routing rounds (run 026).

Run 030 built release 1.4 from an empty build folder with `make gds
THREADS=12`: synthesis to global route in 54 minutes, the router 1 h 0 min
on 14 threads at a peak of 38.3 GB, ECO, final database and GDS 8
minutes. `make release` then took 12 minutes, and the sign-off run about
31 minutes on 10 threads beside the views and own checks.

Run 031 built release 1.5 from an empty build folder with `make gds
THREADS=12` in 2 h 19 min: synthesis to global route in 1 h 3 min, the
router 1 h 4 min on 14 threads at a peak of 38.0 GB, ECO, final database
and GDS 7 minutes. `make release` then took 10 minutes, and the `--record`
sign-off run about 28 minutes on 8 threads beside the views and own checks
(`make -j2`, 3 threads each), which took about 40 minutes.

| Target | Stage | Output in `build/flow` |
|---|---|---|
| `synth` | Synthesis (OpenROAD-flow-scripts, Yosys with `read_slang`) | `1_synth.v`, `1_synth.odb` |
| `floorplan` | Outline, macros, pins, scan swap, power grid | `2_2_pdn.odb` |
| `place` | Slices, timing-driven global placement, spare cells, scan chains, repair | `3_place.odb` |
| `cts` | Clock-gate copies, clock trees, SRAM clock pins, repair | `4_cts.odb` |
| `grt` | SRAM clock buffers, global routing, repair | `5_1_grt.odb` |
| `route` | Detailed routing on M2 to M7, first pass and search and repair until the router reports no violation; the stage fails otherwise | `5_2_route.odb` |
| (ECO) | Threshold-voltage swaps for setup, slew and hold on the routed database, with the SDC read after the SPEF as in sign-off; delay buffers with their nets routed again only with `ECO_BUFFERS=1` | `5_3_eco.odb` |
| `final` | Filler, supply connection, netlist, SDC, SPEF; then a timing report in a session of its own that reads each corner's SPEF and then the SDC | `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef`, `6_final_report.log` |
| `gds` | Stream with KLayout | `6_final.gds` |
| `views` | Hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF (one session a corner), SDC of each mode | `views/` |
| `check-views` | Every view read back in a fresh session, then three broken views that must fail | `views.work/check*` |
| `checks` | Own checks (scan flush, lockstep against the RTL, clock trees, SLVT share, slices, utilization, four-state, slew margin at SS, TT and FF in both modes, spare cells) | `checks/` |
| `release` | The release's metal-only change on the final database (a spare inverter pair for hold on the path from `scan_in[6]`), by `make metal-eco` | `build/release/6_final.odb`, `.gds`, `.v`, `.spef` |
| `pictures` | The two pictures of this README | `doc/layout.png`, `doc/routed.png` |

## Hand-off views

`make views` writes the views that the chip takes into `views/` of the
build folder, and `make check-views` reads each of them back in a fresh
session (integration datasheet, sections 1 and 10). Both run after `make gds`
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

## Release 1.5

Release 1.5 is the block of run 031 (runs/031_release_1_5.rst). What
changed against release 1.4, and why:

- Egress (`rtl/sie_egress.sv`): a beat that the port held through a core
  reset was counted as a read of the FIFO that the reset handshake had
  emptied, once it was transferred. The core then saw the FIFO never
  drain, sent no further packet and stalled the block. A word loaded into
  the output register before a clear of the pointers is no longer counted
  (register `out_stale`), which also covers a fabric reset that takes such
  a beat at its edge. Interface sections 4.1 and 4.3 state the rule. The
  bench run `reset_core` has six new cases (a header, a first and a middle
  coefficient beat and a trailer held through a core reset, and two with a
  fabric reset after it), and the fault `count_stale` in
  `signoff/sie.toml` fails it.
- The global-route hold margin of the chain heads (21 ps) also covers the
  registers that `rst_core_n` and `rst_fabric_n` reach directly, so the
  path from `rst_core_n` needs no metal change any more.
- A new layout of that RTL with release 1.2's floorplan, constraints and
  flow, and one metal-only change on its final database (`make release`):
  the inverters `spare_c29_inv1` and `spare_c29_inv2` in series on net
  `net12272`, between `scan_in[6]`'s hold buffer and input buffer, for hold
  at FF (+4.44 ps before). Four nets changed, every other net's wiring is as
  the router left it.

| Item | Release 1.5 |
|---|---|
| Commit | `b900a97` and later (tag `release-1.5`): RTL of `e9a945f`, hold margins of `b90501b`, bench of `b59ef18`, release stage of `b900a97`; the record of `sie031` and later commits change only records and documents |
| Database | `build/release`: `make signoff` (or `make release`) builds it from an empty build folder, through `build/flow` |
| Sign-off | `signoff run signoff/sie.toml --record -D flow=release` (`sie031`): SIGNOFF PASS, 29 passed, goals 11 of 11; `signoff run signoff/sie.toml --release -D flow=release` (`sie031r`): SIGNOFF PASS, 30 passed, with the record compared (17 of 17) |
| Own checks | `make checks` on `build/release` (run 031): scan flush, lockstep, clock report, SLVT share, slices, utilization, four-state, slew margin and spares pass (chains of 1,348, 1,349 and 99 flops, 501,834 clk_core and 223,050 clk_fabric cycles in lockstep, worst slew 0.2538 ns, largest spare distance 23.11 um), each failing on its broken input |
| Views | `build/release/views`, read back by `make check-views`: PASS, 742 arcs a corner within 1.063 ps at SS, 1.018 ps at TT and 1.014 ps at FF, and the three broken views fail |
| Against release 1.4 | Hold at FF +6.53 ps (was +6.59), TT +13.97 (+12.83), SS +19.44 (+14.50); setup at SS +28.57 ps (+30.07); worst slew 0.2538 ns (0.2716); 676 hold buffers at global route (547); cell area 15,714 um2 (15,707); 113,023 placed cells (112,891); wire 662,730 um (656,404); power 95.68 mW (95.71, estimate) |
| Not run | A clean-clone `make signoff` at the release commit; a flat chip timing of the views |

## Release 1.4 (superseded)

Release 1.4 is the block of run 030 (runs/030_release_1_4.rst), built from
commit `fde66d1` and later, tag `release-1.4` (`757d48d`). Against release
1.2 it added the fabric-reset rule of the interface document, section 4.2,
and trailer flag bit 1, `inverse_saturated`, in the RTL, on a new layout
with one metal-only change: the inverters `spare_c21_inv1` and
`spare_c21_inv2` in series on net `_000_`, between `rst_core_n`'s input
buffer and `core_reset`, for hold at FF. A core reset while the egress port
held a beat stalls its egress (section "Release 1.5"), so release 1.5
replaces it.

On its database `signoff run signoff/sie.toml --record -D flow=release`
(`sie030`) gave SIGNOFF PASS, 29 passed, goals 11 of 11, and the
`--release` run (`sie030r`) SIGNOFF PASS, 30 passed, record 17 of 17. Its
own checks and views passed on the same database (run 030). Its release
stage (`make release` with the `spare_c21` pair) runs at commit `757d48d`,
whose Makefile names that net; the metal-only stage itself stays in the
tree. No clean-clone `make signoff` was run at its commit.

## Release 1.3 (signed off, not released)

Release 1.3 is release 1.2's base layers with trailer flag bit 1,
`inverse_saturated`, added in metal alone on the spare cells
(runs/028_release_1_3.rst, runs/029_release_1_3_timing.rst). Release 1.4
carries the same flag in its RTL on a new layout, so release 1.3 was not
released and no tag names it.

Its database is the metal-only change of run 029 on release 1.2's final
database: 79 spare gates and 8 spare flops from 18 clusters, 187 changed
nets routed in four rounds, and every other net's wiring unchanged. On that
database `signoff run signoff/sie_eco1.toml --record` (run `sie029`) gave
SIGNOFF PASS, 30 passed, with the goals met (setup +25.75 ps at SS, hold
+7.24 ps at FF, `nets_rerouted` 187 of at most 187). Not run on it: the
`--release` run, the own checks other than `make eco1-paths` (scan flush,
lockstep, floorplan check, spares, slew margin, slices, used-spare
probes), the views and `make check-views`, and a clean-clone `make
signoff`.

The scripts of the change stay in the tree, outside the build and CI:
`eco/eco1.patch`, `eco/eco1.mk`, `eco/eco1_cones.py`, `eco/eco1_plan.json`,
`eco/trial_one_register.*`, `eco/cases/`, `eco/faults/`,
`flow/eco1_def.tcl`, `flow/eco1_edit.py`, `scripts/eco_map.py`,
`scripts/eco_taps.tcl`, `scripts/eco1_paths.tcl`,
`scripts/eco1_plan_report.py` and `signoff/sie_eco1.toml`. They run at
commit `610c865`, whose Makefile includes `eco/eco1.mk`, on a build of
release 1.2 (`make eco1`, then `signoff run signoff/sie_eco1.toml`). The
metal-only stage itself (`make metal-eco`, `flow/metal_eco*`, integration
datasheet section 8) stays in the Makefile for a change on any released
database, outside `make signoff` and CI.

## Release 1.2

Release 1.2 is the block of run 024 (runs/024_release_1_2.rst). It changes
no RTL, testbench, constraint value, outline, macro or pin placement, slice
region or locked limit against release 1.1, and keeps release 1.1's goals.
What changed, and why:

- 88 clusters of 17 spare cells (inverters and buffers of two strengths,
  2-input NAND, NOR, AND, OR, XOR and XNOR, AOI21, OAI21, AO22 as a 2:1
  select, two scan flops, a tie-high and a tie-low cell) on an 18.954 um
  grid down the north row's pin channels, inserted after global placement
  by `flow/spares.tcl`. Without them any change of function after tape-out
  needs new base layers. The specification's floorplan chapter derives the
  mix, pitch and count.
- The scan stitch, `check_setup` in the placement step, the floorplan
  check, the scan flush and `check-views` leave out the spares' prefix and
  nothing else, and each still fails on an unprefixed flop (`make
  spare-probes` in CI, `scan_flush.py --unprefixed-spare`).
- `make spares` reports every cluster and fails on a spare that reads or
  drives a functional net, a missing kind, a clock or scan connection, a
  lost flag or lock, or a logic cell more than 25 um from a cluster; it
  fails, as it must, on a broken copy.
- `make metal-eco` and `signoff/trial_metal_eco.toml`: a metal-only change
  on the final database, with only the changed nets routed around the held
  wiring of every other net, in rounds: the router's checker round the
  changed nets turns each marker on them into a keep-out for the next
  round, and the stage fails if markers are left after four (integration
  datasheet, section 8). `make metal-eco-picture` draws the changed nets.

| Item | Value |
|---|---|
| Commit | `87b8858` and later: flow, RTL, constraints and scripts as at `87b8858` (its last change is to the view check), record (`runs/signoff.csv`) of run 024 written at `aa2e3fa`; later commits change documents, the metal-only stage (`flow/metal_eco*`, `scripts/eco_picture.tcl`), which the release build does not run, and add the trial's own rows to the record (`5acd86a`) |
| Build | Run 024, a clean clone: `make grt THREADS=4` at `8d43132`, `make route THREADS=14`, fast-forward to `7baac08`, `make gds THREADS=14` and `make -j3 signoff THREADS=3 SIGNOFF_THREADS=5`; fast-forward to `ed77674`, `make -j3 checks check-views`; fast-forward to `87b8858`, `make check-views` |
| Sign-off of that build | `signoff run signoff/sie.toml --record` (`sie024`): SIGNOFF PASS, 28 checks passed, 11 of 11 goals; the clone's `make signoff`: SIGNOFF PASS, 29 checks passed (lock and record against release 1.1's record included); `--release` (`sie024r`): SIGNOFF PASS, 29 checks passed (lock and record included); not applicable: frozen, antenna, rebuilt, levels, faults |
| Against release 1.1 | Hold at FF +7.24 ps (was +7.65), TT +15.1 (+15.3), SS +23.4 (+21.6); setup at SS +26.37 ps (+38.1); worst slew 0.2509 ns (0.2743); 628 hold buffers at global route (625); cell area 15,587 um2 (15,407); 111,507 placed cells (110,092); utilization 56.36% (55.92%); wire 655,721 um (654,425); power 95.53 mW (95.57, estimate) |
| Clean-checkout run | Run 024 is itself the clean-clone build, beside the locked limits with an empty HOME and build folder. Run 023 in the working checkout reached the same global route, line for line, and its router was stopped to leave the memory to the clone's. The clone's first `check-views` failed on the spares' open outputs and tied clocks (1,320 unannotated drivers, 176 unclocked pins), which `ed77674` and `87b8858` leave out. At `87b8858` the clone's `make check-views` passes (Liberty within 0.591 ps at SS, 0.581 ps at TT and 0.587 ps at FF over 742 arcs) and each of the three broken views fails; its `make checks` passes every own check (scan flush, lockstep, clock trees, SLVT share, slices, utilization, four-state, slew margin, spares), each also failing on its broken input |
| Metal-only trial | Run 026 (runs/026_metal_trial_keepouts.rst): two spare inverters of `spare_c53`, at the column store's centre, wired in series into `u_chol_tile/_12943_` in metal alone. The changed nets were routed in two rounds: round 1 (the method of run 025) left one M3 corner-spacing marker against the held net `u_chol_tile/_05542_`, which the router's checker found; round 2, with an M3 keep-out there, left none. Every other net's wiring is unchanged. Sign-off of the trial's own configuration (`trial_metal_eco.toml`, `[frozen]` from release 1.2's final database): `--record` SIGNOFF PASS, 29 checks passed (frozen 12 of 12 with 4 nets rerouted and no cell moved, routing, equivalence, netlist against RTL, LVS, setup +26.41 ps at SS, hold +7.24 ps at FF, 12 of 12 goals), and a second run against the committed record SIGNOFF PASS, 30 checks passed. Run 025, with one routing pass, had failed the routing check on that marker, and on a second case (`spare_c54`), which the rounds of run 026 also cleared (frozen and routing pass) |
| Views | `views/` of run 024's build folder; the integration datasheet gives their port arcs |
| Open items | None for the release: `signoff/pending` does not exist. The metal-only stage's scratch router still does not apply M3 corner spacing against held wiring, and the stage clears such markers by rounds (thin list above) |

The picture below shows the trial's four changed nets (highlighted) over
every layer round cluster `spare_c53`, drawn by `make metal-eco-picture`
(`scripts/eco_picture.tcl`) from run 026's trial database.

![Metal-only trial, run 026](runs/026_metal_trial.png)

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
| Commit | `be33619` (tag `release-1.1`), the last commit of release 1.1: flow, RTL, constraints and scripts as at `5b29257`, record (`runs/signoff.csv`) of run 021 written at `0ee899c`. `git checkout be33619` and `make signoff` build release 1.1; the commits after it are release 1.2's |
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
