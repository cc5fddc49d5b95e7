..
   ------------------------------------------------------------------
   026_metal_trial_keepouts.rst   Metal-only trial, routing in rounds
   ------------------------------------------------------------------

Run 026: the metal-only trial with the router's checker and keep-outs
=====================================================================

Run 025 wired two spare inverters into one net of the Cholesky tile in metal
alone on a copy of release 1.2's final database, and its sign-off failed
the routing check on one M3 corner-spacing marker between a rerouted net and
a held one, on two clusters and nets (``spare_c53`` with
``u_chol_tile/_12943_``, then ``spare_c54`` with ``u_chol_tile/_11771_``).
In the stage's scratch session every unchanged net is special wiring, and
the router reported no violation there. M3's rule is ``CORNERSPACING
CONVEXCORNER WIDTH 0.0 SPACING 0.02`` (technology LEF, layer M3): two line
ends on neighbouring tracks, 18 nm apart, need at least 8.7 nm of offset
along the track.

This run changes the method, not the net: the stage now routes in rounds.

Method
------

``flow/metal_eco_rounds.sh`` runs, in each round:

1. ``flow/metal_eco_route.tcl``: the changed nets routed in the scratch
   session with every other net held as special wiring, as in run 025, and
   with an obstruction on each keep-out of the earlier rounds;
2. ``scripts/def_splice.py`` and ``flow/metal_eco_final.tcl``: the routed
   wiring spliced into the patched DEF and read into the patched database,
   in which every net is a regular net again (and ``scripts/def_wires.py``
   shows that the database writes the spliced DEF back exactly);
3. ``flow/metal_eco_check.tcl``: OpenROAD's ``drt::check_drc`` over a
   window round the changed nets' pins and wiring, 2 um wider on each
   side. Each marker that names a changed net becomes a keep-out: the
   marker's box, 36 nm (one M3 pitch) wider on each side, on the marker's
   layer. Markers between held nets only are listed and not counted.

The stage ends with the first round that leaves no marker on a changed net,
and fails after four rounds or when any step fails. The obstructions exist
only in the scratch session: only the changed nets' wiring leaves it. The
check steers the stage; the trial's sign-off judges the routing.

Before the run, a call of the checker on run 025's trial database over a
10 um window round its marker found that marker and nothing else (14 s)::

    violation type: Corner Spacing
        srcs: net:u_chol_tile/_05542_ net:u_chol_tile/_12943__eco_restored
        bbox = (168.8940, 84.8080) - (168.9120, 84.8110) on Layer M3

Trial on spare_c53 (build/ecotrial3)
------------------------------------

::

    make metal-eco ECO_BUILD=build/ecotrial3 ECO_START=build/rel12flow/6_final.odb \
        ECO_SPARES="spare_c53_inv1 spare_c53_inv2" ECO_THREADS=4

``build/rel12flow`` is a link to run 024's build folder in the clone. The
change is that of run 025: ``u_chol_tile/_12943_`` (driver
``u_chol_tile/_43204_/Y`` 5.0 um from the cluster, setup slack 140.5 ps at
SS), the inverter pair ``spare_c53_inv1`` (INVx1) and ``spare_c53_inv2``
(INVx2), and the tie net ``spare_c53_lo``, which keeps 14 inputs.

Round 1 routed as run 025 did, and the check failed on the same marker::

    metal_eco_route: 111036 nets held, 4 to route
    metal_eco_route: 0 keep-outs
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco_check: round 1, window (163.528 82.005) - (174.289 88.636) um
    metal_eco_check: marker on a changed net: Corner Spacing/M3: net:u_chol_tile/_05542_ net:u_chol_tile/_12943__eco_restored at (168.8940 84.8080) - (168.9120 84.8110) um
    metal_eco_check: round 1, 1 markers in the window, 1 on changed nets

Round 2 routed with the keep-out ``M3 168858 84772 168948 84847`` (database
units of 1 nm) and left none::

    metal_eco_route: 1 keep-outs
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:00:39, elapsed time = 00:00:15, memory = 4201.82 (MB), peak = 4767.32 (MB)
    metal_eco_check: round 2, 0 markers in the window, 0 on changed nets
    metal_eco_rounds: no marker on a changed net after round 2

No DRT-1231 was reported. The comparison with the start::

    def_wires: 111040 nets in the start, 111042 in the result
    def_wires: changed nets with new wiring: spare_c53_lo u_chol_tile/_12943_ u_chol_tile/_12943__eco_inverted u_chol_tile/_12943__eco_restored
    def_wires: 0 other nets differ

The stage took 11 minutes from the start's copy to the GDS (two rounds of
about 5 minutes, each with the scratch session, the database, parasitics
and the check). ``runs/026_metal_trial.png`` (``make metal-eco-picture``,
``scripts/eco_picture.tcl``) shows the four nets highlighted over every
layer.

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/trial_metal_eco.toml --record -j 6 -D trial=ecotrial3
-D flow=rel12flow --out build/ecotrial3/signoff``::

    PASS  equiv        6 of 6 items passed, 246 s
    PASS  frozen       12 of 12 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  rtl          6 of 6 items passed, 701 s
    PASS  routing      6 of 6 items passed, 1644 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trial_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record wrote the trial's rows to ``runs/signoff.csv`` (committed with
the stage). Figures of that run, against release 1.2 (``sie024``):

================================  ===============  =================
Figure                            Release 1.2      Trial (run 026)
================================  ===============  =================
nets_rerouted (frozen)            .                4 (goal: at most 4)
cells moved, removed              .                0, 0
router_violations                 0                0
Setup, func SS (ps)               +26.37           +26.41
Setup, shift SS (ps)              +493.1           +493.1
Hold, FF (ps)                     +7.24            +7.24
Hold, TT (ps)                     +15.1            +15.1
Hold, SS (ps)                     +23.4            +23.4
Clock slew (ps)                   .                44.5
Cell area (um2)                   15,587           15,587
Wire length (um)                  655,721          655,732
Vias (signal nets)                1,139,952        1,139,966
Power (mW, estimate)              95.53            95.53
================================  ===============  =================

The SRAM paths' figures are estimates (typical-only SRAM views, derated).
The spares were already placed, so the cell area does not change.

A second run without ``--record`` after the rows were committed
(``signoff run signoff/trial_metal_eco.toml -j 6 -D trial=ecotrial3 -D
flow=rel12flow --out build/ecotrial3/signoff_plain``) compared the trial
with them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trial_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its other checks gave the figures above again. A first start of that run
was stopped a minute in and started again: a call of ``make
metal-eco-picture`` without ``ECO_START`` had copied the working build's
database over the trial's ``start.odb``. The start was copied back from run
024's final database (``cmp`` equal), the picture target no longer calls
the stage, and ``ECO_START`` now has no default, so that such a call stops
before it copies anything.

Trial on spare_c54 (build/ecotrial4)
------------------------------------

The same stage on run 025's second case (``ECO_SPARES="spare_c54_inv1
spare_c54_inv2"``, net ``u_chol_tile/_11771_``, setup slack 180.2 ps):
round 1 found run 025's second marker, and round 2 left none::

    metal_eco_check: marker on a changed net: Corner Spacing/M3: net:spare_c54_lo net:u_chol_tile/net4576 at (166.5540 105.2110) - (166.5720 105.2110) um
    metal_eco_check: round 1, 8 markers in the window, 1 on changed nets
    metal_eco_check: round 2, 7 markers in the window, 0 on changed nets
    metal_eco_rounds: no marker on a changed net after round 2
    def_wires: 0 other nets differ

The seven uncounted markers lie on M2 of two held nets
(``u_chol_tile/_21532_`` and ``_21766_``: one metal-spacing and six
end-of-line keep-out markers, each naming a single net). The checker gives
the same seven on release 1.2's final database over the same window, whose
sign-off routing check passed; the sign-off command's help says that a bare
``drt::check_drc`` reports false markers at its tiles' edges, and these were
not looked into further. ``signoff run signoff/trial_metal_eco.toml --only
frozen,routing -j 4 -D trial=ecotrial4 --out
build/ecotrial4/signoff_routing``::

    PASS  frozen       12 of 12 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL trial_metal_eco (not signed off): 2 passed

Only those two checks ran on this case.

What the trial shows, and what it does not
------------------------------------------

- A change in metal alone reaches the spares, keeps every other net's
  wiring, every cell and the layers V0 and V7 up, and signs off with the
  block's limits and the goals of release 1.1 (run 026, ``spare_c53``).
- The scratch router still does not apply M3 corner spacing against held
  special wiring; the rounds find and clear such markers after the fact.
  A change with many nets may need more rounds, and a keep-out may close
  the only track to a pin; the stage then fails after four rounds rather
  than pass a marker.
- The whole-block router was not run as a comparison.
- Both trials took two inverters in series. A functional change, a spare
  flop (design review P1 and P3) and a fix at an SRAM input (P10) were not
  tried.
