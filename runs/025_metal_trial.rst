..
   ------------------------------------------------------------------
   025_metal_trial.rst   Metal-only trial on release 1.2's spares
   ------------------------------------------------------------------

Run 025: a metal-only change on release 1.2
===========================================

On a copy of release 1.2's final database (run 024) in its own folder
(``build/ecotrial``), two spare inverters of the cluster at the centre of
the Cholesky tile's column store were wired in series into one functional
net of the tile, in metal alone::

    make metal-eco ECO_START=build/rel12flow/6_final.odb \
        ECO_SPARES="spare_c53_inv1 spare_c53_inv2" ECO_THREADS=4

``build/rel12flow`` is a link to run 024's build folder in the clone.

Change
------

``flow/metal_eco.tcl`` chose the net by the rule of the stage: a net of
``u_chol_tile`` whose driver lies 5 to 20 um from the cluster, with at least
100 ps of setup slack at SS::

    metal_eco: net u_chol_tile/_12943_, driver u_chol_tile/_43204_/Y 5.0 um from the cluster, 1 loads, setup slack 140.5 ps at SS
    metal_eco: spare_c53_inv1 (INVx1_ASAP7_75t_R) A=u_chol_tile/_12943_ Y=u_chol_tile/_12943__eco_inverted
    metal_eco: spare_c53_inv2 (INVx2_ASAP7_75t_R) A=u_chol_tile/_12943__eco_inverted Y=u_chol_tile/_12943__eco_restored
    metal_eco: tie net spare_c53_lo keeps 14 inputs

Cluster ``spare_c53`` lies at (167.1, 85.3) um, 8 um from the store's
centre (design review P7). The pair keeps the function.

Routing
-------

``flow/metal_eco_route.tcl`` read the patched DEF in a scratch session,
held every other net as special wiring and routed the four changed nets
(the split net, the two new nets and the cluster's tie net, which lost two
loads)::

    metal_eco_route: 111036 nets held, 4 to route
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:00:39, elapsed time = 00:00:28, memory = 4344.21 (MB), peak = 4806.23 (MB)
    metal_eco_route: 0 router violations

No DRT-1231 was reported, so the remedy carried over from ``flow/eco.tcl``
did not run. The wiring of the four nets was spliced into the patched DEF
and read into the patched database, and ``scripts/def_wires.py`` compared
every net with the start::

    def_wires: 111040 nets in the start, 111042 in the result
    def_wires: changed nets with new wiring: spare_c53_lo u_chol_tile/_12943_ u_chol_tile/_12943__eco_inverted u_chol_tile/_12943__eco_restored
    def_wires: 0 other nets differ

``make metal-eco-fault`` routed one more net beside the four, and the
comparison failed as it must (``DIFFERS u_chol_tile/_06036_``, ``1 other
nets differ``).

The first attempt stopped in ``flow/metal_eco_final.tcl``: the tie net's
wiring holds points with an extension (``( 166653 84825 0 )``), and the
four-argument ``addPoint`` does not exist in OpenROAD's Tcl wrapper. The
three-argument form takes the extension (read back with the wire decoder),
and the stage then passed. The GDS was streamed from the trial folder's
DEF with the trial's own layer file.

The whole-block router was not run beside it as a comparison.

Sign-off
--------

``signoff run signoff/trial_metal_eco.toml -j 6 -D trial=ecotrial -D
flow=rel12flow --out build/ecotrial/signoff``, with the limits of
``signoff/sie.toml``, its goals, and a ``[frozen]`` table whose start is
release 1.2's final database and which keeps the base layers, logic, pins,
pin order and outline:

::

    PASS  frozen       12 of 12 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 713 s
    FAIL  routing      5 of 6 items passed, 1860 s
            fail rules/Corner_Spacing/M3: 1 in .../ecotrial/signoff/routing/violations.txt: u_chol_tile/_05542_ and u_chol_tile/_12943__eco_restored at 168.903 84.810 um
    PASS  goals        12 of 12 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trial_metal_eco: run once with --record, and commit it
    SIGNOFF FAIL trial_metal_eco (not signed off): 28 passed; failed: routing, record; not applicable: antenna, rebuilt, levels, faults

The frozen check passed with 4 nets rerouted, no cell added, removed,
resized or moved, and the base layers, pins, pin order and outline kept;
the goal ``nets_rerouted`` at most 4 passed. Setup at SS went from +26.37
to +26.41 ps (the worst path is elsewhere) and hold stayed +7.24 ps at FF.
Equivalence and the netlist-against-RTL check passed with the inverter
pair, and so did LVS, DRC on the drawn windows, IR drop and power.

The trial fails, as the plan says it must when a router violation is left.
The scratch router reported none, but sign-off's routing check found one
M3 corner-spacing marker between the new net ``_12943__eco_restored`` and
the held net ``_05542_`` at (168.903, 84.810) um. In the scratch session the
held net is special wiring, and the router's corner-spacing rule between a
regular and a special wire is not the one that the routing check applies.
The record item failed because the trial's configuration has no row in
``runs/signoff.csv``; it needs one ``--record`` run. Neither was repaired in
this run: a second attempt would keep a corner-spacing margin around the
held wiring (for example by an obstruction on M3 around held wires near the
changed pins) or move the trial to another net, and record the trial's
configuration once.


Second attempt
--------------

The same stage on another cluster of the store, ``make metal-eco
ECO_BUILD=build/ecotrial2 ECO_SPARES="spare_c54_inv1 spare_c54_inv2"``,
took ``u_chol_tile/_11771_`` (setup slack 180.2 ps) and routed its four
nets with no router violation. ``signoff run signoff/trial_metal_eco.toml
--only frozen,routing -D trial=ecotrial2`` gave::

    PASS  frozen       12 of 12 items passed, 238 s
    FAIL  routing      5 of 6 items passed, 932 s
            fail rules/Corner_Spacing/M3: 1 in .../ecotrial2/signoff/routing/violations.txt: spare_c54_lo and u_chol_tile/net4576 at 166.563 105.211 um

The marker again lies on M3 between a rerouted net (here the cluster's tie
net) and a held net, which confirms the cause: the scratch router does not
apply M3 corner spacing against special wiring. Two attempts with one
method have been made; the method, not the net, has to change.

Run 026 (runs/026_metal_trial_keepouts.rst) changed the method: the stage
routes in rounds, and the router's checker, run on the result with every
net regular again, turns each marker on a changed net into an M3 keep-out
for the next round. Both cases of this run then routed with no marker, and
the trial on ``spare_c53`` signs off.
