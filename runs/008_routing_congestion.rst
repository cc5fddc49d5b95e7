..
   ------------------------------------------------------------------
   008_routing_congestion.rst   Global routing of the trial tree
   ------------------------------------------------------------------

Run 008: global routing congestion at the column store
======================================================

``flow/grt.tcl`` was first run on the clock-tree database of run 006.
Pin access alone took 21 min 49 s on four threads. Global routing then
entered its extra iterations to remove overflow and had done 17 of 50
after 35 minutes, so it was stopped. A short global route with two
congestion iterations on the same database gave the overflow by layer::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        913434   360103      39.42%        5 /  0 / 334
    M3       1231707   457352      37.13%        0 /  2 /  26
    M4        944192   236765      25.08%        4 /  0 / 140
    M6        706119   127682      18.08%        2 /  0 /  69
    Total    5495779  1324673      24.10%       12 /  6 / 601

The block as a whole uses a quarter of its tracks, but all 300 congestion
markers lie inside x 140 to 200 um and y 60 to 120 um. That is the
Cholesky column store (x 156.8 to 184.1 um, y 72.1 to 115.3 um), whose
2,048 flops of 1.35 um stand in bit-ordered columns at a pitch of 2.16 um,
with the tile's read multiplexers and write-back logic packed around
them. The flops alone fill 63% of the slice.

``flow/slices.tcl`` now places the store at a pitch of 3.24 um, which
spreads the same columns over half as much again. The official run restarts
from global placement with it. The stopped runs left no database.
