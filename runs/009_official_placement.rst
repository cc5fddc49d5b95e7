..
   ------------------------------------------------------------------
   009_official_placement.rst   Placement and clock tree from make
   ------------------------------------------------------------------

Run 009: placement and clock tree of the frozen RTL
===================================================

``make place`` and ``make cts`` rebuilt the block in ``build/flow`` from
synthesis onwards, with the column store at a 3.24 um pitch (run 008), gate
cloning and the SRAM clock pins on the register tree (run 007), at six
threads. Synthesis, floorplan, power grid, timing-driven global placement
and repair took 46 minutes together, and the clock-tree stage 25 minutes.

After repair the placed block reported::

    Design area 22426 um^2 54% utilization.
    clk_core at SS: WNS 32.4 ps, TNS 0.0 ps, 0 failing endpoints

After the tree, cloning added 243 gates and the builder 29 delay buffers.
Setup repair started at -104.7 ps on 483 endpoints (clock-gate enables in
the column store again) and hold repair added 6,419 buffers. With placement
parasitics the stage ended at -10.2 ps of setup at SS and +3.1 ps of hold
at FF.

The SRAM clock pins had joined leaves of the register tree up to 76 um
away, and one leaf drove three of them. ``flow/sram_clocks.tcl``, which
the routing stage now runs first, gives each SRAM a ``BUFx12`` beside its
pin, fed from the net above its leaf. Measured on the clock-tree database
with placement parasitics at SS, it changed the following.

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
Worst SRAM clock-pin slew      234 ps          32 ps
SRAM clock arrival             441 to 550 ps   441 to 474 ps
clk_core skew                  235 ps          159 ps
=============================  ==============  ==============

A short global route on the placed database, before the tree, still found
656 overflow (M2 517, M4 102, M6 37), all of it in x 150 to 190 um and y 50
to 115 um, which is the column store again. The wider pitch alone did not
help (run 010).
