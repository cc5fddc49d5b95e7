..
   ------------------------------------------------------------------
   014_transposed_store.rst   Block rebuilt with the transposed column store
   ------------------------------------------------------------------

Run 014: transposed column store, placement to routing
======================================================

The column store now stands on its side (``flow/slices.tcl``): one word a
row at a two-row pitch, and bit i of every word in column i, 1.62 um
apart. Run 010 had taken a short global-route trial from 698 to 69
overflow with it. Synthesis and floorplan are those of run 009, and the
global placement is the one written by the trial of run 010 from the same
committed scripts (its stage stamp equals the one ``make`` computes), so
``make place`` ran the placement repair alone.

The stage scripts changed with it, each for a figure of run 013:

- ``cts.tcl`` frees ``scan_en`` from case analysis for the repair after
  the clock gates are cloned. Under case analysis ``repair_design`` had
  left the net alone, and run 013 read 1.6 ns of slew at the 243 copies.
  The repair now buffers 7 nets with 22 buffers.
- The setup margin after the tree and at global route is 50 ps, because
  routed setup read 53 ps below the global-route estimate in run 013.
- The hold margin at global route is 12 ps. A margin of 20 ps put 8,999
  endpoints into hold repair, which re-estimates the global routes after
  every buffer, and it had not finished after 30 minutes, so that attempt
  was stopped.
- The Liberty views are written from a copy of the SDC without
  ``set_driving_cell``.

Results by stage, clk_core at SS and hold at FF, on the estimates of each
stage:

==================  ===========  ==========  ===========  ===========
Stage               Setup WNS    Hold WNS    Area (um2)   Time
==================  ===========  ==========  ===========  ===========
Placement repair    +11.9 ps     .           22,437       5 min
Clock tree          +30.0 ps     +7.5 ps     .            7 min
Global route        +17.7 ps     +2.3 ps     23,573       61 min
==================  ===========  ==========  ===========  ===========

Global routing had no overflow after a single extra iteration, where run
011 needed ten, and took 45 seconds::

    Total          5495743       1165186           21.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 864098 um

Most of the global-route stage was repair on global-route parasitics:
setup repair resized 1,713 cells (1,528 of them threshold-voltage swaps)
and inserted 114 buffers, and hold repair inserted 1,121 buffers for 1,052
endpoints. The hold buffers and the legalization after them took the setup
slack from +44.1 to +17.7 ps.

Detailed routing
----------------

``make route`` ran the router's first pass on 12 threads. A second call of
the router on the routed database of run 012, tried beside the placement
repair, started again from the global routes at the pace of a full pass
(20% after 12 minutes), so passes cannot be added in later calls, and the
stage keeps to the first pass for now. Pin access took 6 minutes and the
pass 1 h 7 min, with a peak of 35.8 GB::

    [INFO DRT-0199]   Number of violations = 34637.
    [INFO DRT-0267] cpu time = 11:01:10, elapsed time = 01:06:44, memory = 33023.73 (MB), peak = 35791.71 (MB)

The transposed store did not change the router's count much (37,305 in
run 012). The violations are of the same kinds, and as before most lie on
M2 over the whole standard-cell area south of the SRAMs. The densest 40 um
window (2,504 listed boxes) is the column store's, east of the centre.

=========================  ==========  ==========
Violation type             Run 012     Run 014
=========================  ==========  ==========
End-of-line keep-out       10,000 +    10,000 +
Recheck                    10,000 +    10,000 +
Short                      4,105       3,831
Metal spacing              3,323       3,126
End-of-line spacing        2,774       2,600
Cut spacing table          434         396
Cut short                  134         116
Total                      37,305      34,637
=========================  ==========  ==========

The report lists at most 10,000 of a type. Of the listed boxes, 20,778 lie
on M2, 6,581 on M3 and 1,789 on M4. Every net is routed, with 680,646 um
of wire (M2 179,886, M3 244,310, M4 150,484, M5 42,511, M6 62,461 and M7
991 um) and 1,214,797 vias, and ``check_antennas`` finds no violation.

ECO and final database
----------------------

The ECO stage read the routed block with OpenRCX parasitics through the
SPEF, and found setup met, so it swapped no cell::

    eco: before
    worst slack max 4.72
    worst slack min -1.65

The final stage placed 460,636 filler cells and wrote the database, DEF,
netlist, SDC and SPEF (``make final``, 11 minutes with the ECO), and
``make gds`` streamed a GDS of 178 MB. On the final SPEF the flow's timer
reads:

==========================  ============  ======================================
Check                       Slack         Worst endpoint
==========================  ============  ======================================
clk_core setup at SS        +4.72 ps      ``u_ingress/capture_data[66]``
clk_fabric setup at SS      +587.73 ps    ``u_egress/eg_data[18]``
clk_core hold at FF         -1.65 ps      ``u_egress/rounding_im[29]`` (SI)
clk_fabric hold at FF       +9.01 ps      ``u_egress/eg_data[50]`` (SI)
==========================  ============  ======================================

Against run 013 (-43.95 ps setup on 112 endpoints, -4.87 ps hold), the
50 ps setup margin held, and one scan input misses hold by 1.65 ps. The
block has 118,735 cells, taps and SRAMs included, of which 13,380 are
repair buffers and 2,233 clock buffers, at 57% utilization.

Sign-off
--------

``signoff run signoff/sie.toml -j 10 --record -D flow=flow --out
build/signoff/sie`` ran every check on the final database and GDS. Its
summary lines, with the reasons of the open items shortened:

==============  ======  =============================================================
Check           Result  Figures
==============  ======  =============================================================
lock            PASS    2 of 2
design          PASS    14 of 14
size            PASS    2 of 2
bench           PASS    15 of 15
coverage        PASS    3 of 3
mutants         PASS    2 of 2, the 4 known survivors
structure       PASS    6 of 6
placement       PASS    4 of 4
equiv           PASS    6 of 6
crossings       PASS    4 of 4
gatesim         PASS    22 of 22
grid            PASS    7 of 7
power           PASS    4 of 4
macros          PASS    12 of 12 apart from its stale pending row
slack           PASS    36 of 37 apart from its stale pending row
corners         PASS    11 of 11
parasitics      PASS    3 of 3
clocks          PASS    16 of 17 apart from its stale pending row
sdc             PASS    23 of 24 apart from its stale pending row
constrained     PASS    19 of 20 apart from its stale pending row
exceptions      PASS    3 of 4 apart from its stale pending row
ir              PASS    VDD 1.10%, VSS 1.27% worst drop
electrical      OPEN    49 to 70 pins over 0.32 ns of slew a corner
lvs             OPEN    1,959 shorts, 35 M2 wires missing from the GDS
drc             OPEN    12 rules beyond a stock block's on 94 of 468 windows
rtl             OPEN    2,765 of 15,013 registers unproved (tool: merged registers)
==============  ======  =============================================================

The checks that failed only on a pending row with nothing under it passed
on the block, and those rows are removed. Sign-off timing reads clk_core
setup at +15.5 ps at SS, and hold at +0.1 ps at FF, +7.7 ps at TT and +12.7
ps at SS, in both modes. The flow's own timer read -1.65 ps of hold at FF
on one scan input, so the two timers differ by a few picoseconds there.

The slew misses lie on nets of the tile and the statistics bank, repair
buffers and clones among them. Why repair at global route left them was not
traced. The scan enable of the cloned clock gates, the worst slew of run
013, is no longer among them. The DRC markers cluster around the column
store east of the centre, where the router's pass left most of its
violations. The LVS shorts stand beside the router's 3,831, and the two
lists were not compared.

The project's own checks ran on the final block with ``make checks``:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``scan_flush.py``           12 chains traced and shifted, 0 mismatches, 222 s
``clock_report.tcl``        clk_core skew 95.7 ps at SS, 75.4 ps at FF; insertion
                            348.8 to 444.5 ps at SS
``vt_share.py``             SLVT 18.1% of 114,068 cells
``slice_report.tcl``        13 of 13 registers inside their regions
``utilization.tcl``         56.66%
``xcheck.sh``               Pass, and the run without reset fails as it must
==========================  =====================================================

Each check also ran on its bad input and failed there (two SI pins swapped,
a database without a tree, a 1% limit, an unplaced database).
