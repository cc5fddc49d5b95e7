..
   ------------------------------------------------------------------
   012_detailed_route.rst   Detailed routing of the run 011 database
   ------------------------------------------------------------------

Run 012: detailed routing
=========================

``make route`` runs ``flow/droute.tcl`` on the global-routed database of
run 011, at twelve threads, with at most 30 iterations. The first try
stopped at once, because this OpenROAD refuses the router's own layer
options (``DRT-0509``); the layers now come from ``set_routing_layers``.

Pin access took 7 minutes again. The router's first pass took 47 min 33 s
and left 37,305 violations, with a peak of 35.3 GB::

    [INFO DRT-0199]   Number of violations = 37305.
    [INFO DRT-0267] cpu time = 08:52:17, elapsed time = 00:47:33, memory = 33186.72 (MB), peak = 35339.41 (MB)

That count is high for the block's 23% track usage. The second pass
reached 10% in 12 minutes, so the whole pass would have taken well over an
hour and a half, and 30 iterations would not have ended within the
session. The run was stopped there, and ``flow/droute.tcl`` now stops after
the first pass, so that the database reaches GDS and sign-off with its
violations, which the sign-off run then counts and places. The transposed
column store of run 010 is the change that should cut the router's work
before the full iteration count comes back.

The first rerun with ``-droute_end_iter 1`` repeated the first pass exactly
(48 min 41 s, 37,305 violations, 35.8 GB peak) and then began the second
one, since the option names the last iteration to run, counted from 0. It
was stopped, and the stage now runs with ``-droute_end_iter 0``.

With ``-droute_end_iter 0`` the stage ran pin access and the first pass
alone, in 1 h 17 min 29 s and 36.6 GB (the pass itself 1 h 5 min, slower
than before because the sign-off function checks ran beside it). It routed
every net with 749,779 um of wire and 1,237,232 vias (M2 178,422 um, M3
267,455 um, M4 152,987 um, M5 69,914 um, M6 71,082 um, M7 9,916 um), and
``check_antennas`` found no violation. The router's report
(``5_2_route_drc.rpt``) holds the 37,305 violations of that pass.

=========================  ==========
Violation type             Count
=========================  ==========
End-of-line keep-out       10,000 listed, the most the report gives of a type
Recheck                    10,000 listed, the most the report gives of a type
Short                      4,105
Metal spacing              3,323
End-of-line spacing        2,774
Cut spacing table          434
Cut short                  134
=========================  ==========

Of their boxes, 20,809 lie on M2, 6,826 on M3 and 1,864 on M4. They are
spread over the whole block, with the most (2,653 and 2,463 in a 40 um
window) around the column store, so most of them are the work that the
router's later passes do, not a sign of overflow.

