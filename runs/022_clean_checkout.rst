..
   ------------------------------------------------------------------
   022_clean_checkout.rst   Release 1.1 built from a clean clone
   ------------------------------------------------------------------

Run 022: release 1.1 built from a clean clone
=============================================

Release 1.1 was built again from a fresh ``git clone`` of the project into
an empty folder beside the locked limits, with an empty HOME and an empty
build folder (a plain folder inside the clone), while run 021 built it in
the working checkout:

- Clone at commit ``30f01a9`` (the release 1.1 flow), 04:51 UTC: ``make
  grt THREADS=12``, done at 05:51, beside run 021's router for the whole
  hour.
- Fast-forward to ``5b29257`` (the ECO's hold margin of 6 ps and
  ``scripts/view_arcs.py``; neither is an input of a stage up to routing),
  06:32: ``make route THREADS=12``, the router alone on 14 threads, done at
  07:43.
- Fast-forward to ``5748f4c``, which adds the record of run 021
  (``runs/signoff.csv``) and documents only; no stage's stamp changed.
  07:48: ``make -j3 signoff THREADS=3 SIGNOFF_THREADS=6``: ECO, final
  database, final report, GDS, views, own checks, ``check-views`` and
  ``signoff run signoff/sie.toml``, beside the ``--release`` run of run
  021's database (``sie021r``) in the working checkout.

The global-route stage of the clone logged the same repair as run 021's
(every ``RSZ`` line, the worst slacks and the hold buffer count), and its
router the same counts, iteration for iteration::

    [INFO DRT-0199]   Number of violations = 30718.
    [INFO DRT-0199]   Number of violations = 3818.
    [INFO DRT-0199]   Number of violations = 2676.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:41:42, elapsed time = 01:08:40, memory = 32482.12 (MB), peak = 37711.48 (MB)
    droute: 0 router violations left

Results
-------

``make -j3 signoff`` in the clone ended at 08:33 UTC with exit 0, 3 h 42
min after the clone (of which the clone waited 41 minutes between its
global route and its router, for run 021's sign-off to finish). The
sign-off run's last lines::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check ran and passed in the clone, since the locked limits lie
beside its folder. Its figures equal run 021's in every digit that the
record keeps, and those of the README's table::

    figures: bench_cycles_per_subband=2352 bench_tile_cycles_per_pass=4534 synth_cells=1.0775e+05 die_area_um2=43423 core_area_um2=41606 cell_area_um2=15407 wire_length_um=6.5443e+05 power_mw=95.569 period_ns=0.889 setup_slack_ns=0.038111 hold_slack_ns=0.007651 timed_endpoints=61999 exceptions=10 excepted_endpoints=308 max_delays_ns=0.889

The ECO read setup +37.92 ps and hold +7.65 ps and changed nothing, as in
run 021. Own checks of the same ``make signoff``: scan flush passes on 12
chains and detects the corrupted netlist; lockstep passes (279,766
clk_core and 124,342 clk_fabric cycles) and fails on the corrupted netlist
(43,407 mismatches); the four-state check passes and fails without reset;
SLVT 19.4% of 110,092 cells, and the check fails at 1%; 13 of 13 sliced
registers in their regions; utilization 55.92%; slew margin 0.2743 ns at
FF, 0.2726 ns at SS and 0.2678 ns at TT in both modes, passing at 0.304 ns
and failing at 0.2 ns; ``check_views`` passes (Liberty within 0.673, 0.650
and 0.653 ps) and fails on each of its three broken views.
