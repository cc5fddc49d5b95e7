..
   ------------------------------------------------------------------
   006_first_clock_tree.rst   First clock trees and hold repair
   ------------------------------------------------------------------

Run 006: first clock trees
==========================

``flow/cts.tcl`` was run on the placed database of run 005 (with the hold
on sliced registers cleared by hand, which ``flow/repair.tcl`` now does
itself). It builds one tree for each clock from its south pin with
``BUFx4`` to ``BUFx12`` LVT buffers and sink clustering, without dummy
loads, because the platform's dummy-load inverter has no layout
(``CTS-0118``). The SDC is then read again with the tree built, so that port
budgets count from the mean clock arrival, and setup and hold are repaired
with both corners loaded.

The first try stopped with ``ODB-0370`` on the clock pin of a sliced
register that repair had left ``dont_touch``; that is fixed in
``flow/repair.tcl``.

=============================  ==================  ==================
Figure                         clk_core            clk_fabric
=============================  ==================  ==================
Insertion delay at SS          384 to 665 ps       153 to 180 ps
Skew at SS                     281 ps              27 ps
=============================  ==================  ==================

The latest sinks are the column-store entries behind their 64 clock gates,
about 280 ps after the normalizer's registers: the builder does not
balance the gated branches against the free ones. After the tree, setup
repair reached +20 ps in its own estimate, and hold repair found 3,796
violating endpoints at FF and inserted 7,934 hold buffers (2.5% more
area). A fresh timing session on the result gives::

    clk_core   setup at SS   -33.70 ps   u_ingress/capture_data[70]$_DFF_P_/D
    clk_fabric setup at SS   +497.86 ps  u_egress/eg_last$_SDFFE_PP0P_/D
    clk_core   hold at FF    +10.00 ps   u_chol_tile/g_slot[0].g_entry[1].column_store[10]$_DFF_P_/SI
    clk_fabric hold at FF    +10.16 ps   u_egress/eg_data[13]$_SDFFE_PP0P_/SI

The setup miss is the ingress: its port budget now counts from the mean
arrival, which the late column-store branches pull up. The next step is to
balance the gated branches (or build the column store's branches first
and the rest to their latency), which also removes most of the hold
buffers. Routing was not started.
