..
   ------------------------------------------------------------------
   integration.rst   Heerlen-SIE integration notes for the chip
   ------------------------------------------------------------------

==========================================
Heerlen-SIE integration notes
==========================================

1. Hand-off views
=================

The block is delivered as one flat ASAP7 hard macro named ``sie``. The
constraints of both modes are committed (``constraints/sie_func.sdc`` and
``constraints/sie_shift.sdc``). The layout, abstract, Liberty, netlist and
parasitic views come from the routed database, whose stages (clock tree,
routing, fill, GDS) are not written yet, so the Makefile does not build
them yet. Each Liberty view will be written in an OpenROAD session that
loads one corner alone, because with several corners loaded the fast view
takes the slow clock-to-output and hides hold misses at the chip level.

2. Pins and edges
=================

Data flows west to east. The ingress pins (``in_*``) are on the west edge,
the egress pins (``eg_*``) on the east edge, and the clocks, resets and scan
pins on the south edge near the centre. Signal pins use M4 and M5. The
ingress budget leaves about a third of a cycle from the pin to the first
flop, so the chip must route ``in_data`` from the front end without a
retiming stage and within the input delay of 578 ps.

3. Clocks and resets
====================

``clk_core`` (889 ps) and ``clk_fabric`` (2.0 ns) are asynchronous and each
has its own tree from its south pin. Port budgets count from the mean clock
arrival at the registers, so the chip-level tree must balance the block's
clock pins against its own registers with the insertion delay of the
block's Liberty views. The resets are synchronous and active low. Each
domain's logic sees its reset registered once, and a reset of one domain
alone is handled by the block (interface document, section 4).

4. Power
========

The block's supply pins are its M7 straps (VDD and VSS). M8 and M9 are
reserved for the chip's grid, which must cross the M7 straps with M8 straps
and drop vias at each crossing. The chip's M8 straps run east to west with
one VDD and one VSS strap in every 21.6 um, the VSS strap 10.8 um above the
VDD one and the first VDD strap 5.4 um above the core's lower edge.

The static drop limit of 3% per rail applies from the M7 pins to the cells.
The block's analysis feeds each rail only where these M8 straps cross its M7
straps of the same rail. The chip's own drop from its bumps down to the M7
pins adds to it, so the chip's budget for its grid is the rest of its total
allowance. The SRAM currents use the specification's estimates of 6 mW for
each 256x128 and 3.5 mW for each 256x64 macro, so the drop figures are
estimates.

5. Test
=======

``scan_en`` high selects scan shift at 200 MHz on both clocks. Twelve chains
run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 10 hold the clk_core
flops and chain 11 the clk_fabric flops. The SRAM chip enables are held off
while ``scan_en`` is high.

6. Models
=========

The SRAM macros have a typical view only. Timing at the slow and fast
corners uses that view with a 10% derate, so every figure that depends on an
SRAM arc is an estimate.
