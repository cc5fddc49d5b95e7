..
   ------------------------------------------------------------------
   028_release_1_3.rst   Release 1.3, the saturated-inverse flag in metal
   ------------------------------------------------------------------

Run 028: release 1.3, a change of function in metal alone
=========================================================

Release 1.3 adds trailer flag bit 1, ``inverse_saturated`` (specification,
section 6.8), to release 1.2's base layers by a metal-only change on its
spare cells. The plan is the integration datasheet's section 8.1, and its
review is the design review's section 3.

Release 1.2 rebuilt
-------------------

The machine had been replaced, so release 1.2's final database was built
again from commit ``7de8e2e`` in a fresh clone (``/work/rel13``) with an
empty build folder and an empty HOME: ``make gds THREADS=12`` from 20:23
to 22:32 UTC. The router gave the same counts as run 024, pass for pass
(30,866, 3,820, 2,488, ..., 0), and the flow's ECO the same worst slacks
(+26.37 ps setup, +7.24 ps hold). ``make spare-checks`` on that database
gave the figures of run 024: floorplan check PASS (176 unused spare flops
left out, chain spread 1), scan flush PASS on 12 chains, ``make spares``
PASS with 23.11 um to a cluster centre and 23.33 um to a spare flop.

Patch
-----

``make eco1-map`` synthesized the patched copy (107,868 cells against
107,753) and found 8 added registers and 1 changed one
(``u_egress.pending_flags[1]``). The clamp register's cone, written over
nine rounding nets of release 1.2, matched the new netlist on all 6,144
patterns. The rest of the patch came to 26 gates of the new synthesis,
and ABC mapped all of it onto 57 spare gates::

    registers added: 8, changed: 1, removed: 176   (the 176 are the spare flops)
    written cone of u_chol_tile.result_saturated: 25 leaves, equal to the new
        netlist on 6144 patterns
    patch: 26 gates, 62 leaves (54 old nets, 8 new registers, 0 constants)

An earlier form of the patch, with the clamp cone taken from the new
synthesis as it came, needed 122 spare gates, 40 of them AND2 of which a
cluster holds one; writing the cone over the rounding nets halved it.

Naming trial
------------

``eco/trial_one_register.patch`` adds one register (``coef_flags`` bit 1
as the inverse of bit 0). Its stage took one spare flop
(``spare_c74_flop1``, name kept) and three spare gates, rerouted 16 nets
in two rounds (5 keep-outs after round 1), and left every other net's
wiring as it was. ``signoff run signoff/sie_eco1.toml -D eco=eco1trial
--only frozen,equiv`` (``trial_naming``) gave:

====================  =======================================================
Item                  Result
====================  =======================================================
equiv                 PASS, 6 of 6, no unproved point (``points.txt`` empty)
frozen                PASS, 11 of 11, no ``except``: 0 cells added, removed,
                      resized or moved, 16 nets rerouted
====================  =======================================================

So a taken spare keeps its instance name, and equivalence matches it to the
synthesized register by function.
