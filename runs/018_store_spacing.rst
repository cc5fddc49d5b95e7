..
   ------------------------------------------------------------------
   018_store_spacing.rst   Rebuild of the current RTL with a wider column store
   ------------------------------------------------------------------

Run 018: rebuild of the current RTL with a wider column store
=============================================================

``make signoff THREADS=12`` rebuilt the block from synthesis at commit
``0af210c`` in an empty ``build/flow``, with two changes against run 017:

- The RTL of commit ``dc67a3d`` (registers keep their names through
  synthesis; equal and unused bits dropped), which run 017 did not build.
- The column store has two free rows between its words instead of one
  (``flow/slices.tcl``). After run 017's first repair iteration the
  router's markers gathered in the store, whose 5 um bins held 53.7 to
  88.8% of cells at global route against a block mean of 49.5%
  (``scripts/cell_density.py``). The store's region grows from
  52.6 x 34.3 um to 52.6 x 51.3 um, downwards, away from FACTOR.

Stages
------

Setup is clk_core at SS and hold is at FF, from the report of each stage's
last timing path, on the estimates or parasitics of its stage. Times are
wall-clock on 12 threads (detailed routing 14), read from the databases'
write times.

==================  ===========  ==========  ============  ============  ===========
Stage               Setup WNS    Hold WNS    Hold buffers  Area (um2)    Time
==================  ===========  ==========  ============  ============  ===========
Synthesis           .            .           .             .             9 min
Global placement    .            .           .             .             33 min
Placement repair    +9.8 ps      .           .             22,351        4 min
Clock tree          -7.42 ps     +9.51 ps    3,004         .             17 min
Global route        +31.91 ps    +12.00 ps   3,282         23,209        32 min
==================  ===========  ==========  ============  ============  ===========

Areas include the SRAMs (7,725 um2). The clock tree's setup figure is a
path into FACTOR's write data, whose clock pin the tree joins to a leaf
75 um away; the global-route stage gives each SRAM its own clock buffer
beside its pin (``flow/sram_clocks.tcl``) before it repairs, and its
repair then ended at +33.2 ps after 1,258 resizes (1,070 of them
threshold-voltage swaps) and 240 buffers. Hold repair inserted 278
buffers there. Run 017 had +3.29 ps of setup and 2,581 hold buffers at
global route; this run has 28.6 ps more setup slack and 701 hold buffers
more, most of them from the tree stage (3,004 against 2,281).

Global route had no overflow after one extra iteration, with 845,450 um of
wire (run 017: 885,874 um):

======  ===========  ===========
Layer   Run 017      Run 018
======  ===========  ===========
M2      47.19%       46.88%
M3      38.62%       38.86%
M4      29.77%       27.79%
M5      13.41%       11.43%
M6      18.64%       14.78%
M7      0.79%        0.28%
======  ===========  ===========

Cell and pin density
--------------------

``scripts/cell_density.py`` bins the cells of the global-route database in
5 um bins by their centres:

==============================================  ==================  ==================
Figure                                          Run 017             Run 018
==============================================  ==================  ==================
Block: mean cell density, mean pin density      49.5%, 12.81/um2    50.2%, 13.00/um2
Store region: bins                              70                  100
Store region: cell density (range of bins)      72.6% (53.7-88.8)   64.1% (53.4-75.2)
Store region: pin density (densest bin)         16.58/um2 (19.76)   17.00/um2 (18.84)
Densest bin of the block                        20.44/um2, x 5 um   22.76/um2, x 5 um
==============================================  ==================  ==================

The store regions are the bins from x 150 to 200 um and from y 80 (run
017) or 65 (run 018) to 115 um. The wider store lowered its cells' share by
8.5 points and its fullest bin by 13.6 points, but the placer filled the
new rows with the read logic, so the mean pin density in the store rose a
little and only the densest bin fell. The densest bins of the block are
now the hold buffers at the west pins of bank 0 (x 5 um, y 65 to 75 um).

Detailed routing
----------------

The router ran alone on 14 threads. Its first pass left 30,510
violations in 47 min 28 s (run 017: 30,636 in 39 min 1 s), at a peak of
35.5 GB::

    [INFO DRT-0199]   Number of violations = 30510.
    [INFO DRT-0267] cpu time = 09:37:52, elapsed time = 00:47:28, memory = 32049.94 (MB), peak = 35496.56 (MB)

The first search-and-repair iteration took them to 3,797 in 56 min 55 s,
at a peak of 37.9 GB (run 017: 3,909 in 52 min 18 s)::

    [INFO DRT-0199]   Number of violations = 3797.
    [INFO DRT-0267] cpu time = 12:15:35, elapsed time = 00:56:55, memory = 33500.09 (MB), peak = 37867.59 (MB)

By layer and kind, from the iteration's marker report
(``5_2_route_drc.rpt-1.rpt``):

==============  ====  =====  ====  ====  ====  ====  ====  ====
Type            M1    M2     V2    M3    V3    M4    V4    M5
==============  ====  =====  ====  ====  ====  ====  ====  ====
eolKeepOut      .     1,581  .     59    .     69    .     3
Recheck         15    384    .     254   .     30    .     1
Metal spacing   75    90     .     458   .     65    .     8
EOL             .     322    .     12    .     16    .     .
Short           .     140    .     66    .     21    .     2
Cut spacing     .     .      2     .     102   .     20    .
==============  ====  =====  ====  ====  ====  ====  ====  ====

V5 adds two cut-spacing markers. ``scripts/route_markers.py`` on that
report and the global-route database (picture
``018_route_markers_iter1.png``):

==============================================  ===========  ===========
Figure                                          Run 017      Run 018
==============================================  ===========  ===========
Markers after the first iteration               3,909        3,797
In the store window (x 150-200, y 60-120 um)    785          669
Of those on M2                                  406          338
South of y = 30 um                              1,071        1,092
Densest 10 um bin                               85           71
Within 5 um of an SRAM                          20 (0.5%)    12 (0.3%)
On the router's work-box seams                  18.7%        20.0%
Pearson, markers against pin density (all)      +0.590       +0.621
==============================================  ===========  ===========

The store's markers fell by 15% and its densest bin no longer leads: the
densest bins are now in the south half of the Cholesky tile (x 200 to
220 um, y 10 to 20 um, 53 to 71 markers) at 15 to 17 pins per um2. The
markers spread over the whole logic area, at about the pin density's
pattern, with upright lines of M3 spacing markers left along the store's
bit columns. The wider store therefore lowered the count by 3% only: the
first iteration's count is set by the block's pin density as a whole,
not by one hot spot.

The next iterations converged. The router stopped after its sixth, with no
violation, 2 h 44 min 56 s after it started, at a peak of 37.9 GB::

    [INFO DRT-0199]   Number of violations = 30510.
    [INFO DRT-0199]   Number of violations = 3797.
    [INFO DRT-0199]   Number of violations = 2558.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 34:07:11, elapsed time = 02:44:56, memory = 32767.68 (MB), peak = 37867.59 (MB)
    droute: 0 router violations left

=========================  ===========  ===========  ============
Iteration                  Violations   Time         Kind
=========================  ===========  ===========  ============
First pass                 30,510       47 min 28 s  .
1                          3,797        56 min 55 s  optimization
2                          2,558        28 min 9 s   optimization
3                          81           14 min 47 s  optimization
4                          6            2 min 50 s   guides tiles
5                          6            48 s         guides tiles
6                          0            13 min 52 s  stubborn tiles
=========================  ===========  ===========  ============

Run 017 was stopped in its second iteration, which the router here ended
at 2,558; the third iteration, with its higher marker costs, took the
count to 81. Every net is routed, with 653,139 um of wire (M2 144,397,
M3 221,187, M4 164,905, M5 62,303, M6 59,206, M7 1,139 um) and 1,128,994
vias. The stage ran alone on the machine, beside short reads of the
databases on one thread.

ECO, final database and GDS
---------------------------

The ECO stage extracted the routed block and read it back through a SPEF
(``5_3_eco.log``): setup at SS +20.42 ps, hold at FF +2.75 ps, no
negative slack. It swapped no cell, so the routed wires stand as the
router left them::

    eco: before
    worst slack max 20.42
    worst slack min 2.75
    tns max 0.00
    eco: 0 drivers swapped for slew
    eco: 0 cells swapped for hold
    eco: 0 nets with changed pins

From global route to the extracted routing, setup lost 11.5 ps (+31.91 to
+20.42 ps) and hold 9.25 ps (+12.00 to +2.75 ps), on the flow's timer.
The final stage patched 17 short M2 wire ends for the stream
(``flow/wire_ends.tcl``), and the GDS was written with no orphan cell.
The ECO, final database and GDS took 8 minutes 30 seconds together. The
standard-cell area is 15,484 um2 (23,209 um2 with the SRAMs), 56% of the
core.

Sign-off on the final database
------------------------------

``signoff run signoff/sie.toml -j 8 -D flow=flow --out build/signoff/sie018``
ran on the final database and GDS, beside ``make views check-views checks
THREADS=5``. Its results, with the times at which each check ended:

=============  ==========================  ================================================
Check          Result                      Remark
=============  ==========================  ================================================
rtl            6 of 7 items, 757 s         The final netlist of the current RTL is proved
                                           against it; the one failed item is the
                                           pending row, under which nothing fails now
lvs            7 of 8 items, 703 s         Clean; the failed item is the pending row
slack          34 of 36 items, 1,854 s     Hold at FF -2.7 ps, one port path, both modes
electrical     13 of 13 items, 1,846 s     .
drc            3 of 9 items, 2,004 s       V1.M2.EN.2 28,339, M3.S.6 1,792, M2.S.6 278,
                                           V1.S.3 9, M4.S.2 2, M2.S.2 1 on 94 windows
=============  ==========================  ================================================

Lock, size, design, bench, structure, coverage, grid, equiv, placement,
gatesim, mutants, crossings, power, macros, parasitics, corners,
constrained, clocks and sdc passed as well.

The hold miss is the path from ``scan_in[1]`` through its input buffer to
the first flop of chain 1 (``u_vector_reg/g_buffer[0].g_slot[1].samples[65]``),
-2.7 ps at FF in both modes, with ``scan_in[0]`` just above it. Sign-off
counts the port's input delay from the clock arrival at its reference
register (197 ps); the ECO's timer read +2.75 ps as the block's worst hold.
The fix, a delay cell on the scan inputs in the ECO stage with their nets
routed again, is for the next run.

DRC: the router's patches
-------------------------

The router ended with no violation, yet the GDS broke the V1 end-cap rule
28,339 times, spread over the whole die. The database that the router
wrote holds 187,814 patch rectangles (``RECT`` steps of the wires), and
the ECO's database none: the ECO stage extracted parasitics in the session
that wrote its database, and ``extract_parasitics`` drops the router's
patches. The GDS was thus streamed without the M2 end-caps and patches
that the router had added. Run 015's 28,419 V1.M2.EN.2 markers had the
same cause. The ECO stage now extracts in a session of its own
(``flow/extract.tcl``) and stops when its database holds no patch; on the
database of this run before the change the same count gave 0. A copy of
the build folder (``build/flow018b``) ran the new ECO, final and GDS
stages from this run's routed database: 187,814 patches reached the ECO
database, slack stayed at +20.42 and +2.75 ps, the final stage found no
short M2 wire end to patch (17 before), and the GDS grew from 168.1 to
182.4 MB.

``signoff run signoff/sie.toml --only drc -j 12 -D flow=flow018b --out
build/signoff/drc018b`` then read that GDS: no marker of a rule beyond a
stock block's on the 94 windows, where the run before had six such rules.
Its one failed item is the pending row for DRC, under which nothing fails
now, and the row is removed::

    FAIL  drc          3 of 4 items passed, 1170 s
            fail pending/*: nothing fails under the pending row sie:drc: remove the row

M3.S.6 and M2.S.6 therefore had the same cause as V1.M2.EN.2.

Own checks and what did not finish
----------------------------------

``make checks`` on the run 018 final database: scan flush passes on 12
chains (14,908 scan flops) and fails on the corrupted netlist; lockstep
passes (279,766 clk_core and 124,342 clk_fabric cycles of the 11 bench
runs, no mismatch); the clock report is written at SS and FF and fails on
the unbuilt tree; SLVT is 19.4% of 109,546 cells; all 13 sliced registers
lie inside their regions; utilization is 55.78% and the check fails on the
synthesis database. The four-state check and the corrupted-netlist half of
lockstep, and the routing, levels, goals, faults and record checks of the
sign-off run, were stopped unfinished at the end of the session. A whole
``make signoff`` with the new ECO stage is the next run.
