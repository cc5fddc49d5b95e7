..
   ------------------------------------------------------------------
   020_clean_checkout.rst   make signoff from a clean checkout
   ------------------------------------------------------------------

Run 020: make signoff from a clean checkout
===========================================

The release build was repeated from a fresh ``git clone`` of the project
into an empty folder, with an empty HOME and an empty build folder:

- Clone at commit ``3f73894`` (flow, RTL, constraints and scripts as at
  ``3eb0c02``), 19:28 UTC: ``make route THREADS=12``, done at 21:20.
- Fast-forward to ``3cd28fd``, which adds the record of run 019
  (``runs/signoff.csv``) and documents only; no stage's stamp changed.
- ``make -j3 signoff THREADS=4 SIGNOFF_THREADS=8``: ECO, final database,
  GDS, views, own checks, ``check-views`` and ``signoff run
  signoff/sie.toml``.

Results
-------

``make signoff`` ended at 21:53 UTC with exit 0, 2 h 25 min after the
clone. The sign-off run's last lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 019's in every digit that the record keeps::

    figures: bench_cycles_per_subband=2352 bench_tile_cycles_per_pass=4534 synth_cells=1.0775e+05 die_area_um2=43423 core_area_um2=41606 cell_area_um2=15349 wire_length_um=6.5314e+05 power_mw=95.488 period_ns=0.889 setup_slack_ns=0.029815 hold_slack_ns=0.001108 timed_endpoints=61999 exceptions=10 excepted_endpoints=308 max_delays_ns=0.889

The router's counts were run 019's (30,510 at the first pass, 0 after the
sixth iteration), and the ECO made the same three swaps (hold at FF +0.03
ps on the flow's timer, 187,814 router patches kept).

The lock check is not applicable in the clone: the sign-off command found
no copy of the locked limits beside the clone's folder, so it compared
nothing there. It passed in runs ``sie019`` and ``sie019r`` on the
working checkout, whose ``signoff/sie.limits.toml`` is the same file.

Own checks of the same ``make signoff``: scan flush passes on 12 chains
and detects the corrupted netlist; lockstep passes (279,766 clk_core and
124,342 clk_fabric cycles, no mismatch) and fails on the corrupted
netlist (43,407 mismatches); the four-state check passes, and fails
without reset; the clock report is written at SS and FF and fails on the
unbuilt tree; SLVT is 19.4% of 109,546 cells, and the check fails at a 1%
limit; 13 of 13 sliced registers lie in their regions; utilization is
55.78%, and the check fails on the synthesis database; ``check_views``
passes, and fails on each of its three broken views.

==========================  ============  ============
Stage                       Start (UTC)   Time
==========================  ============  ============
Synthesis to global route   19:28         about 54 min, beside a sign-off run
Detailed route              20:22         about 58 min
ECO to sign-off verdict     21:20         33 min
==========================  ============  ============
