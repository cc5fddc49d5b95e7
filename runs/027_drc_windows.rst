..
   ------------------------------------------------------------------
   027_drc_windows.rst   Release 1.2's GDS on more DRC windows
   ------------------------------------------------------------------

Run 027: release 1.2's GDS on more DRC windows
==============================================

The sign-off command's DRC runs the flow's KLayout deck on 94 of the die's
468 windows, drawn by its seed; release 1.2's sign-off (``sie024``) checked
those 94 only. This run drew others on the same final database and GDS (run
024's build folder in the clean clone, ``build/rel12flow``), with eight more
seeds, each run alone with its own folder::

    signoff run signoff/sie.toml --only drc --seed N -j 3 -D flow=rel12flow --out build/drcseedN

for N = 2 to 9, four at a time.

Results
-------

Every run passed: no marker beyond the rules that stock blocks break too,
and no wire, via, pin or cell of the database missing from the GDS.

======  ============  =======================================  ==============
Seed    drc           Markers in stock-broken rules (not        Windows not
                      judged)                                   drawn before
======  ============  =======================================  ==============
sie024  3 of 3, pass  39,608 in 17 rules                        94
2       3 of 3, pass  39,480 in 16 rules                        63
3       3 of 3, pass  39,702 in 19 rules                        52
4       3 of 3, pass  39,379 in 18 rules                        34
5       3 of 3, pass  38,933 in 17 rules                        30
6       3 of 3, pass  38,587 in 16 rules                        14
7       3 of 3, pass  38,550 in 17 rules                        19
8       3 of 3, pass  40,392 in 19 rules                        7
9       3 of 3, pass  39,648 in 17 rules                        8
======  ============  =======================================  ==============

``scripts/drc_windows.py`` counts the distinct windows among the clips that
the runs left (each clip holds the die's boundary and the shapes of its
window; the same window gives the same clip)::

    drc_windows: 321 distinct windows in all

So 321 of the 468 windows have been checked, each with no marker beyond the
stock-broken rules. The count only reads the runs' window clips; the
verdicts are the sign-off command's. The script fails on a folder without
clips (tried on a folder with none).

What is not known
-----------------

The last draws added few new windows (7 and 8 of 94), far fewer than a
uniform draw from 468 would, so the command seems to draw from a smaller
set; how it chooses its windows was not read, and which of the 147 windows
not yet drawn hold cells or wiring was not worked out. They were not
checked. Each run took 19 to 24 minutes on three cores.
