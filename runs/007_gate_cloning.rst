..
   ------------------------------------------------------------------
   007_gate_cloning.rst   Clock gates split into local copies
   ------------------------------------------------------------------

Run 007: clock gates split into local copies
============================================

Run 006 left 281 ps of clk_core skew. The tree builder put all 93 clock
gates and the seven SRAM clock pins on one macro tree, grew a deep subtree
below each large gate (2,106 registers behind the multiply-array gate,
1,710 behind the tile gate) and then matched the register tree to them
with chains of up to nine ``BUFx12`` delay buffers. The plan also wants the
SRAM clock pins on the register tree, which run 006 did not do.

``flow/clone_gates.tcl`` now runs ahead of the tree. It splits each gate
with more than 40 registers into copies, each at the centre of a group of
at most 40 registers found by bisecting their places, with the same clock,
enable and test enable. The SRAM clock pins leave the clock net during the
build and are then joined to the nearest leaf net of the register tree.
The first change was tried on the placed database of run 006 (folder
``cts-b``), the second one is in the official run. ``-balance_levels`` was
tried as well and is obsolete in this OpenROAD (``CTS-0132``), so that try
was stopped.

The cloning script reported::

    clone_gates: 93 clock gates, 29 split, 243 copies added (at most 40 registers each)

Setup after the tree started at -139.3 ps on 559 endpoints, most of them
the column-store gates' enables, and repair brought it to +4.6 ps in its
own estimate. The figures from the end of the stage (placement parasitics,
``report_clock_latency`` and ``report_checks``) compare as follows.

=================================  ==============  ==============
Figure                             Run 006         Run 007
=================================  ==============  ==============
clk_core insertion at SS           384 to 665 ps   331 to 514 ps
clk_core skew at SS                281 ps          184 ps
clk_fabric skew at SS              27 ps           27 ps
Hold buffers                       7,934           5,831
clk_core setup at SS               -33.7 ps        +13.3 ps
clk_core hold at FF                +10.0 ps        +8.5 ps
=================================  ==============  ==============

The remaining spread sits inside each split gate's group of copies (up to
120 ps for the normalizer and multiply array), since the copies hang at
different depths of the gate tree and the builder's delay buffers balance
them only roughly. It is not removed yet.
