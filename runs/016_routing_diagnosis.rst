..
   ------------------------------------------------------------------
   016_routing_diagnosis.rst   Router markers, hold buffers and merged registers
   ------------------------------------------------------------------

Run 016: where the router's work comes from
============================================

Run 015 stopped detailed routing after the router's first pass, with
29,587 violations. This run tried to take that database to convergence,
and read the markers, the hold buffers and the unproved registers of the
netlist-against-RTL check before the next rebuild. It ended with three
changes for run 017 and no new routed database.

Continuing on a routed database
-------------------------------

On the kit's small ``gcd`` block, a second ``detailed_route`` call on a
database that one call with ``-droute_end_iter 0`` had routed kept the
routes of 439 of 441 nets and the wire length (765 um), and started from
the first call's violations (49 after its first iteration, where the first
call ended with 63). On ``sie``, the same second call on the run 015
database stopped nine minutes in::

    [ERROR DRT-1231] Pin u_mult_array/u_lane1/column\[10\]\[3\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_chol_tile/operand_queue\[0\]\[28\]$_DFFE_PP_/D does not have access point

So the routing stage is not split across sessions. ``droute.tcl`` now
runs the first pass and search and repair in one call, without the
iteration cap, on 14 threads, and fails while the router reports a
violation.

That call ran on the run 015 global route. Its first pass repeated run
015's exactly (29,587 violations) in 48.8 minutes, against 35.2 on 12
threads, because four analysis sessions shared the machine. The first
search-and-repair iteration was on course for about 45 minutes, so
convergence of this netlist would have taken longer than the session. The
run was stopped 4.5 minutes into that iteration, in favour of the rebuild
with the changes below. Before that, a placement had been started by
mistake from a working tree that held the new scan order. It was stopped
in its first minute, before it wrote a database, and the stage stamps were
set back to the hashes of the committed scripts, which equal run 015's.
The log of run 015's global placement was overwritten by that start.

Router markers
--------------

``scripts/route_markers.py`` bins the first pass's report
(``5_2_route_drc.rpt`` of run 015) in 10 um bins against the routed
database. The report holds 27,636 markers, since it stops at 10,000 for
end-of-line keep-out and recheck markers, where the log counts 29,587.
The picture ``016_route_markers.png`` shows them over the cell density,
with the SRAM outlines.

The markers cover the whole standard-cell area, in upright streaks with a
pitch of 4 um. That pitch is the edge of the router's work boxes (7 gcells
of 0.57 um), and 60.6% of the markers lie within 0.2 um of a seam, where an
even spread would give 19%. Most first-pass markers are therefore
conflicts between neighbouring work boxes, which the search-and-repair
iterations handle. Only 181 markers (0.7%) lie within 5 um of an SRAM edge,
so the SRAM pin faces are not a cause.

The ten bins with the most markers are listed below. Pins are the cells'
pin count in the bin.

==============  =======  =====  =====  ==========  =====  =======================
Bin (um)        Markers  Cells  Pins   Pins/um2    Hold   Unit
==============  =======  =====  =====  ==========  =====  =======================
180-190, 80-90  217      463    1,757  17.6        8      u_chol_tile
10-20, 60-70    214      351    1,393  13.9        19     u_ingress
130-140, 60-70  209      434    1,605  16.1        11     u_chol_tile
180-190, 110+   209      465    1,742  17.4        9      u_chol_tile
180-190, 90+    203      440    1,717  17.2        11     u_chol_tile
170-180, 100+   203      494    1,797  18.0        46     u_chol_tile
0-10, 60-70     196      526    1,593  15.9        212    u_ingress, in_data
150-160, 0-10   192      307    1,292  12.9        0      u_chol_tile
190-200, 10-20  182      429    1,731  17.3        0      u_chol_tile
70-80, 10-20    177      395    1,552  15.5        1      u_acc_lane0, lane 1
==============  =======  =====  =====  ==========  =====  =======================

Over all 468 bins the marker count follows the pin density (Pearson
+0.86) more than the hold buffers (+0.44). Over the 298 bins that are full
of cells and hold no SRAM, the figures are +0.63 and +0.19. The router's
work thus follows the pin count, which the hold buffers raise everywhere,
and is highest in the Cholesky tile.

Hold buffers
------------

``scripts/hold_census.py`` follows every hold buffer of the run 015 final
netlist to its driver and loads. There are 7,503 (6,353 from the tree
stage and 1,150 from global route), all ``BUFx2``, one for every 1.99 of
the 14,922 flops, in 5,377 chains.

====================================================  ======  =======
Path                                                  Chains  Buffers
====================================================  ======  =======
Scan shift, flop QN to the next flop's SI             3,905   5,421
Scan and functional loads on one QN net               177     480
Scan input port to the first SI                       12      20
SRAM inputs                                           873     923
Input port (``in_data``, ``in_valid``) to a flop      240     460
Functional flop to flop                               170     199
====================================================  ======  =======

Of the 14,910 shift hops, none between two flops on one clock leaf has a
buffer. The buffers sit where a hop crosses between clock gates:

====================================  =====  ===========  =======
Clocks of the two flops               Hops   With buffer  Buffers
====================================  =====  ===========  =======
Same leaf net                         6,274  0%           0
Same gate copy, other leaf            942    0.6%         7
Both ungated, other leaf              1,612  17%          315
Two copies of one clock gate          1,007  53%          738
Two clock gates                       3,993  57%          2,565
Ungated to gated                      541    88%          985
Gated to ungated                      541    97%          1,281
====================================  =====  ===========  =======

The chain order came from location alone, at placement, so 41% of the
hops crossed between gated trees. A shift hop is a bare wire whose hold
slack is the clock-to-QN (about 30 ps at FF) less the SI hold time, the
uncertainty and the repair margin, so a few picoseconds of late capture
clock between trees needs a buffer.

Change: ``scan_stitch.tcl`` now repeats at placement the bisection by
which ``clone_gates.tcl`` later splits each clock gate into copies of at
most 40 registers, and gives each future copy one unbroken run of a chain.
Ungated flops form clusters of up to 160. The clusters are visited in 11
strips, north on the west half of each strip and south on its east half.
On the run 015 tree, the predicted crossings and buffers are:

====================================  ===========  ===========
Clocks of the two flops               Hops before  Hops after
====================================  ===========  ===========
Same leaf net                         6,274        10,794
Same gate copy, other leaf            942          1,643
Two copies of one clock gate          1,007        397
Two clock gates                       3,993        185
Ungated to gated, gated to ungated    1,082        48
Both ungated, other leaf              1,612        1,843
Hop wire (um)                         24,698       34,441
Predicted shift hold buffers          5,891        about 883
====================================  ===========  ===========

The prediction uses run 015's buffers per hop of each class. The chains
keep their 12 ports, their lengths (1,348 or 1,349 flops, and 90 on
clk_fabric) and their end flops' rules. A chain check on the re-stitched
placement database traced every chain from its input to its output with
each scan flop once, and failed on a copy with one SI moved to another
chain.

Registers that synthesis merged
-------------------------------

The netlist-against-RTL check paired no register that synthesis had merged.
Synthesis of the RTL alone, module by module, showed that these are real
copies in the RTL:

- ``scale_t``, ``scale_row`` and ``scale_column`` of the Cholesky tile load
  the same values as ``result_value``, ``result_row`` and
  ``result_column`` on the same clock, every cycle.
- ``solve_bank_local`` of the sequencer has the same reset, enable and data
  as ``solve_bank``. Its keep attribute never reached the flop, so no
  netlist has held it.
- In the pivot unit, bit 0 of ``v_seed`` equals bit 0 of ``v_triple``, and
  bits 20 and 19 of ``correction_rounded`` are sign copies of bit 18.

None of them serves fanout or placement, since the architecture slices only
the lanes and the column store, and handles fanout only for the vector
register and the broadcast of the inverse. The copies are removed from the
RTL (44 register bits, ports unchanged). A bounded proof of the old
against the new RTL passed on all 22,228 points, and lock, design, bench,
coverage and mutants passed on the new RTL (bench 2,352 cycles a
subband, as before; mutants 28 of 30 killed). The other unproved
registers of run 015 lie in the fanout of these copies. Other bit merges
inside modules (in ``term``, ``event_tag``, ``pending_scale`` and the Gray
pointers) stay, and the check on the rebuilt netlist decides whether they
matter.

Wires missing from the stream
-----------------------------

The 47 M2 wires that sign-off found missing from the GDS come from
KLayout's DEF reader. Where the first or last segment of a run is shorter
than half the wire width and its end extension is also shorter, it joins
that segment to the one before. The joined path keeps only its two end
extensions, so the extension of the inner point is lost where it reaches
past the short end. The router ends 76 runs with a 3 nm M2 stub and no
extension, and the stream log warns exactly 76 times. In 47 of them a
6 x 18 nm strip of the wire is lost, always inside the M2 pin of the flop
that the net connects to, so the metal of the whole layout is the same,
and only the comparison of wiring outside the cells sees the gap.

Change: the final stage runs ``wire_ends.tcl``, which adds a patch at the
inner point of each such run end, the point's extension square cut to the
rectangle of the segment before it. On a copy of the run 015 ECO database,
it added 76 patches. The new GDS held all 47 places, every other layer was
unchanged, and an XOR of the whole layout with cells showed no difference.

Open
----

The group of LVS shorts of run 015 that joins VDD, VSS and clock nets is
made of router shorts between a supply and a signal net (325 in the
routing check's list, 52 of them on clock nets, for example VDD to
``clknet_0_u_chol_tile/g_slot[1].g_entry[0].entry_clk`` on M5), and the
list holds no short of VDD to VSS. These shorts are among the violations
that the router's first pass leaves, so the group is not traced to the
grid, fill or stream. Whether search and repair clears all of them is for
the converged routing of run 017, which rebuilds the block with the three
changes above.
