..
   ------------------------------------------------------------------
   017_rebuild_chains_by_gate.rst   Rebuild with one register per function and gated chains
   ------------------------------------------------------------------

Run 017: rebuild with chains that follow the clock gates
=========================================================

``make grt THREADS=12`` rebuilt the block from synthesis with the two
changes of run 016 that reach the netlist, and ``make route`` then started
detailed routing to convergence on 14 threads:

- The RTL holds one register where it had two with the same next state
  (``scale_t``, ``scale_row``, ``scale_column``, ``solve_bank_local`` and
  three pivot bits), so synthesis has nothing of that kind to merge. The
  netlist keeps its 14,922 flops, since synthesis had merged these before.
- ``scan_stitch.tcl`` gives each future clock-gate copy one unbroken run of
  a chain.

Stages
------

Setup is clk_core at SS and hold is at FF, from the report of each stage's
last timing path, on the estimates or parasitics of its stage.

==================  ===========  ==========  ============  ============  ===========
Stage               Setup WNS    Hold WNS    Hold buffers  Area (um2)    Time
==================  ===========  ==========  ============  ============  ===========
Synthesis           .            .           .             .             9 min
Global placement    .            .           .             .             36 min
Placement repair    +35.8 ps     .           .             22,420        4 min
Clock tree          +35.55 ps    +2.54 ps    2,281         .             16 min
Global route        +3.29 ps     +12.00 ps   2,581         23,212        27 min
==================  ===========  ==========  ============  ============  ===========

Run 015 gave +11.9 ps after placement repair, +30.0 and +7.5 ps after the
tree with 6,353 hold buffers, and +6.75 and +2.65 ps at global route with
7,503 hold buffers in all. The new chain order thus removed 4,922 hold
buffers, 66% of them, close to the prediction of run 016 (about 2,500 in
all). Area, SRAMs included, fell by 370 um2. The chain wire grew, and the
global route's wire length rose from 867,978 to 885,874 um, with no
overflow after the extra iterations. The layers' shares of demand stayed
close to run 015's:

======  ===========  ===========
Layer   Run 015      Run 017
======  ===========  ===========
M2      46.91%       47.19%
M3      37.70%       38.62%
M4      29.28%       29.77%
M5      12.40%       13.41%
M6      17.83%       18.64%
M7      0.57%        0.79%
======  ===========  ===========

At global route, setup repair resized 582 cells (505 threshold-voltage
swaps) and inserted 197 buffers, and hold repair inserted 300 buffers for
332 endpoints. Setup at global route is 3.5 ps below run 015's, with
clk_core's worst path through a clock-gate copy of the multiply array.

Netlist against RTL
-------------------

The netlist-against-RTL check ran on the clock-tree database, with
``build/rtltrial`` holding the synthesis netlist and ``4_cts.odb`` as the
final database (``signoff run signoff/sie.toml --only rtl -j 2 -D
flow=rtltrial --out build/signoff/rtl017``, 7.6 minutes). It left 2,464 of
15,029 registers and 73 of 781 SRAM inputs unproved, against 2,824 of
15,042 and 75 in run 015. The check names 50 RTL registers and 38 netlist
registers without a partner (``u_chol_tile.operand_read``, carry words of
the pivot unit, and netlist registers that synthesis renamed), and every
difference comes through them.

The points file named each of the 88 registers. They fall in four groups:

=====================================================  =======  ========
Cause                                                  RTL      Netlist
=====================================================  =======  ========
Walker state ``item`` recoded one-hot by ``fsm_recode``  2        6
Read index folded into a small array's read port       .        9
(``memory_dff``), rebuilt as an unnamed copy
Bits equal to another bit, or unused carry bits        25       .
Listed under ``[[retimed]]``, so never paired by name  7        7
In the next state of one of the above                  16       16
=====================================================  =======  ========

The RTL now marks ``item`` with ``fsm_encoding = "none"``, packs the six
small tile arrays whose read index synthesis folded, and drops the equal
and unused bits (``inverse_queue[*][73]``, ``term.entry_column``,
``term.a_slot[0]``, two bits of ``pending_scale``, the top Gray bits,
``event_tag[31]``, the low carry bits of the pivot unit, and the constant
``write_queue[*][71]`` and ``port_address[7]``). Only the skid read index
of the ingress stays under ``[[retimed]]``. On the synthesis database of
this RTL the check proved all 15,043 registers and all 781 SRAM inputs in
163 seconds, and lock, design, bench, coverage and mutants passed. The
netlist holds 14 flops fewer (14,908). This RTL came after the rebuild of
this run, so its timing and its final netlist wait for the next rebuild.

The floorplan script sized the core from the synthesized cell area. The
netlist of the new RTL has 14,674 um2 of cells with scan flops against
14,735 um2 in this run, which would have given another core, so the script
now sets the frozen outline (core 249.75 x 166.59 um) directly. A floorplan
of the new synthesis database gave that outline, at 54.2% utilization.
On that floorplan database the functional SDC matched every object, and
``check_setup`` found only the 14,908 scan inputs unconstrained, which the
chains reach after global placement. The flow's global placement of the new
RTL was started beside the router on 2 threads and stopped unfinished, so
it is for the next rebuild and for CI.

Detailed routing
----------------

The router ran alone on 14 threads, but for short analysis sessions on
1 or 2 threads. Its first pass left 30,636 violations in 39 minutes, 3.5%
more than run 015's 29,587, so the 4,922 hold buffers fewer did not lower
the first pass's count. The first search-and-repair iteration took them
to 3,909 in 52 minutes, at a peak of 39.0 GB::

    [INFO DRT-0199]   Number of violations = 30636.
    [INFO DRT-0267] cpu time = 08:17:29, elapsed time = 00:39:01, memory = 33117.86 (MB), peak = 36140.87 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3909.
    [INFO DRT-0267] cpu time = 11:24:46, elapsed time = 00:52:18, memory = 34676.51 (MB), peak = 38956.87 (MB)

The router's table after the first iteration, by layer (M7 and the upper
vias hold none):

==============  ====  =====  ====  ====  ====  ====  ====  ====
Type            M1    M2     V2    M3    V3    M4    V4    M5
==============  ====  =====  ====  ====  ====  ====  ====  ====
eolKeepOut      .     1,647  .     71    .     78    .     6
Recheck         13    391    .     258   .     26    .     .
Metal spacing   66    83     .     456   .     82    .     5
EOL             .     326    .     17    .     22    .     1
Short           .     154    3     73    .     20    .     .
Cut spacing     .     .      .     .     91    .     15    4
==============  ====  =====  ====  ====  ====  ====  ====  ====

M6 adds one spacing marker. The wire length was 693,651 um with 1,140,263
vias. ``scripts/route_markers.py`` on the first iteration's report (with
the global-route database for the cells) shows the change of kind, in
``017_route_markers_iter1.png``. Only 18.7% of the markers now lie on the
work-box seams, as an even spread would give, and 0.5% near an SRAM. The
rest gather in the column store of the Cholesky tile (x 160 to 200 um,
y 60 to 120 um, with one upright line near x = 165 um) and along the south
edge below the tile. The densest bins hold 16.2 to 17.4 pins per um2 and
85 markers at most. Over the full cell bins the count follows the pin
density (Pearson +0.40) and no longer the hold buffers (+0.00).

The second iteration reported 2,936 violations at 70% of its work boxes
after 22 minutes. The run was stopped there, at the end of its session,
so no routed database was written. The count fell by a factor of 7.8 in
the first iteration and by about a quarter in the first 70% of the
second, in the column store where the pins are densest.
