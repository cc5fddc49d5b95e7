..
   ------------------------------------------------------------------
   023_spare_cells.rst   Spare cells inserted, judged at global route
   ------------------------------------------------------------------

Run 023: spare cells, judged at global route
============================================

The spare-cell plan (specification, section 9, "Spare cells") was built
from the placement stage in the working checkout at commit ``8d43132``:
``make grt THREADS=8``, 09:11 to 10:01 UTC. Synthesis and the floorplan
were unchanged and not rerun.

Insertion
---------

``flow/spares.tcl`` ran after global placement and before scan stitching::

    spares: pitch 18.954 um, columns from x 16.109, 9 rows from y 9.639
    spares: 88 clusters
    spares: 1496 cells in 88 clusters

It took 3.7 s in a trial on run 021's global placement. Global placement
itself is unchanged, since the spares come after it. The placement step's
``check_setup`` listed only the 176 tied clock pins of the spare flops
(``Warning: There are 176 unclocked register/latch pins.``), which
``flow/check_setup.tcl`` passes. The stitch put 14,908 flops on the twelve
chains, as in run 021, and left the 176 spare flops out.

On the legalized placement (``3_place.odb``), ``make spares``'s script
gave 88 clusters of 17 cells, 186.04 um2, every input on its own cluster's
tie nets, and a largest distance of 22.11 um from a logic cell to a cluster
centre (23.33 um to a spare flop, 22.90 um to an ``inv1``).

Checks before routing
---------------------

On run 021's global placement with the spares inserted and legalized (the
same insertion script, a trial outside the flow):

- ``signoff run --early``: ``constrained`` 19 of 19, ``exceptions`` 3 of 3,
  ``sdc`` 23 of 23 and ``placement`` passed. The tied spare flops are not
  listed as unclocked or unconstrained by the sign-off command (review
  finding P2).
- ``signoff run --only structure,equiv,rtl,gatesim``: all four passed
  (6, 6, 6 and 22 items), so no entry is needed for the spares' open
  outputs or tied inputs (P13).
- ``make spare-probes``: ``check_setup`` and the scan stitch stop on an
  unprefixed, unclocked scan flop (``probe_flop``), and the floorplan check
  fails on it (``FAIL scan enable of probe_flop does not come from
  scan_en``, ``FAIL 1 of 14909 scan flops are on no chain``).
- ``scan_flush.py --unprefixed-spare`` on the trial netlist: ``1 scan flops
  on no chain, first probe_c00_flop0``.
- ``make spares``'s broken copy failed with its four planted misses.

Global route
------------

The stage's own report, with the SDC after the parasitics, against run
021b (release 1.1 at global route) is given in the following table.

===============================  ==================  ==================
Figure at global route           Run 021b            Run 023
===============================  ==================  ==================
Worst setup slack                +36.06 ps           +31.27 ps
Worst hold slack                 +11.89 ps           +12.01 ps
Worst slew                       0.208 ns            0.210 ns
Hold buffers                     625                 628
Overflow                         0                   0
Design area                      .                   23,447 um2 (56%)
===============================  ==================  ==================

``scripts/cell_density.py`` on ``5_1_grt.odb`` gave a block mean of 50.8%
cells and 13.09 pins per um2 (run 018: 50.2% and 13.00). The column store's
window (148.9, 63.4) to (201.6, 114.8) um holds 64.9% cells (bins 53.4% to
78.1%) and 17.08 pins per um2 (at most 19.16), against 64.1% (53.4% to
75.2%) and 17.00 (18.84) in run 018. The 181 bins that received spares
average 55.9% cells, the densest 86.4% (an accumulator lane's bin at
(90, 65) um), below the block's densest bin (92.2%, no spare).

Setup is 4.8 ps lower than in run 021b, with 14 ps in hand over the 20 ps
goal and routing gaining 2 to 6 ps in earlier runs. Hold, slew and
overflow match release 1.1. The block went on to the router.

The router was started here at 11:38 and stopped after one minute, so that
the clean clone of run 024, whose global route logged the same repair, the
same slacks and the same hold buffer count, could route alone in the
machine's memory. The release database is run 024's.
