..
   ------------------------------------------------------------------
   integration.rst   Heerlen-SIE datasheet for chip integration
   ------------------------------------------------------------------

==========================================
Heerlen-SIE integration datasheet
==========================================

Heerlen-SIE is delivered as one flat ASAP7 hard macro, ``sie``, with two
asynchronous clocks, a 128-bit ingress stream on the west edge and a 64-bit
egress stream on the east edge. Its ports and their behaviour are given in
the interface document. Every figure below names the run that made it.
Release 1.1 is the final database of run 021, routed to zero router
violations and signed off by the sign-off runs ``sie021`` (record) and
``sie021r`` (release bars) (README, results table). It keeps at least 5 ps
of hold at every corner in both modes for the chip's flat timing, which
release 1.0 (run 019) did not. Figures of run 019 are named as such.

1. Views
========

``make views`` writes the hand-off views into ``views/`` of the build
folder, each Liberty and SPEF corner in an OpenROAD session of its own.
``make check-views`` reads every view back in a fresh session (section 9).
The views are listed in the following table, with their sizes from run 021.

=====================  ==========  ==============================================================
File                   Size        Content
=====================  ==========  ==============================================================
``sie.gds``            182.7 MB    Layout, streamed from the final database. The SRAM cells are
                                   empty, because the kit's fakeram has no layout
``sie.lef``            40 kB       Abstract: outline, pins, obstructions on M1 to M7
``sie.v``              22.4 MB     Final netlist without filler and tap cells
``sie_ss.lib``         172 kB      Timing model at SS (0.63 V, 100 C)
``sie_tt.lib``         172 kB      Timing model at TT (0.70 V, 25 C)
``sie_ff.lib``         172 kB      Timing model at FF (0.77 V, 0 C)
``sie_ss.spef``        184.0 MB    Parasitics extracted at each corner with the kit's rules
``sie_tt.spef``        184.0 MB
``sie_ff.spef``        184.0 MB
``sie_func.sdc``       111 kB      Functional mode constraints, every value resolved
``sie_shift.sdc``      111 kB      Scan shift constraints, every value resolved
=====================  ==========  ==============================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same values. They equal the parasitics that sign-off extracts. Times in the
Liberty and SDC files are in ps, and capacitances in fF.

The Liberty views model the functional mode. They are nominal, because the
timing model leaves the SDC's derates and clock uncertainty to the chip's
own analysis. They are written from the functional SDC without its
driving cells and with an ideal input transition, so a port's arcs do not
include a driver that the chip replaces with its own. ``scan_en`` has no
arc, because both modes hold it constant. The scan ports' arcs are those of
the functional mode, since the path from ``scan_in`` to the first flop and
from the last flop to ``scan_out`` is the same in both modes. The
capacitance of each output pin in a view is the block's own wire to that
pin. A timer adds it to the load of the chip's net, as OpenSTA does, and
only then reads the clock to output that the block has.

Each SDC was read on the final database with SS, TT and FF loaded, and
names the register clock pin nearest the mean clock arrival at all three as
the reference pin of its port delays (``u_mult_array/u_lane0/column[10][12]``
for clk_core and ``u_egress/eg_data[54]`` for clk_fabric in run 021). The
kit's clock gate carries a condition on its clock arc that makes OpenSTA
stop the clock when ``scan_en`` holds the gate's test enable at 1. A timer
that reads the kit's sequential libraries as they are therefore leaves
13,562 endpoints of the shift mode unconstrained. The views, their check and
sign-off read a copy of those libraries without that condition.

2. Outline and pins
===================

The outline and the core are given in the following table.

========  ==========  ===========  ==========  ==================================
Outline   Width (um)  Height (um)  Area (um2)  Lower left and upper right (um)
========  ==========  ===========  ==========  ==================================
Die       254.07      170.91       43,423.1    (0, 0) and (254.07, 170.91)
Core      249.75      166.59       41,605.9    (2.16, 2.16) and (251.91, 168.75)
========  ==========  ===========  ==========  ==================================

Every signal pin is a rectangle of 0.084 by 0.024 um on M4 (west and east
edges) or 0.024 by 0.084 um on M5 (south edge), at the die's edge, on a
0.096 um pitch. The pin placer chose the order within each span, so bits are
not in bit order. The position of every pin is in ``sie.lef``. The pin map
of run 021 (pin centres, the same as in runs 015 and 019) is given in the following
table, each edge in order from south to north or from west to east.

======  =====  ================================================  ====================
Edge    Layer  Pins, in order along the edge                     Span (um)
======  =====  ================================================  ====================
West    M4     26 ``in_data`` bits, ``in_ready``, 38 bits,       y 66.828 to 79.212
               ``in_valid``, 64 bits
East    M4     ``eg_data[0]``, ``eg_valid``, ``eg_ready``,       y 66.348 to 72.684
               ``eg_last``, 63 ``eg_data`` bits
South   M5     ``clk_core``, ``scan_in[11:0]``                   x 107.052 to 108.204
South   M5     6 ``scan_out`` bits, ``rst_fabric_n``,            x 126.348 to 127.788
               ``rst_core_n``, ``scan_en``, 6 ``scan_out``
               bits, ``clk_fabric``
======  =====  ================================================  ====================

3. Layers and keep-outs
=======================

The block routes signals on M2 to M7 and uses M1 only inside cells. Its
supply grid has M1 and M2 rails and M5, M6 and M7 straps. The abstract obstructs M1 to M7 over the whole outline
and leaves M8 and M9 free, so the chip can run its power grid over the
block. The block needs no keep-out outside its outline. The routed wire of
run 021 on each layer is given in the following table.

======  ===============
Layer   Wire (um)
======  ===============
M2      144,501
M3      221,350
M4      164,516
M5      62,574
M6      59,988
M7      1,493
M8, M9  0
======  ===============

4. Power
========

4.1 Supply pins and feed points
-------------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 23 for each
rail, 0.544 um wide, over the full height of the die and 10.8 um apart
within a rail. The left edges of the VSS straps lie at x = 3.888 + 10.8 k um
and those of the VDD straps at x = 4.976 + 10.8 k um, for k = 0 to 22.

The chip joins them from M8 straps that run east to west over the block,
one VDD and one VSS strap in every 21.6 um. The VDD straps lie at
y = 7.56 + 21.6 k um (k = 0 to 7) and the VSS straps at y = 18.36 + 21.6 k um
(k = 0 to 6), with a V7 via stack at every crossing with an M7 strap of the
same rail. These 184 VDD and 161 VSS crossings are the feed points of the
block's drop analysis. A chip grid on another pitch must be analysed again
with its own crossings.

4.2 Static IR drop
------------------

The drop limit of the specification is 3% of the supply on each rail, from
the chip's bumps to the cells. The block's own share, from its feed points
to its cells at the workload power of section 4.3, is given in the
following table (sign-off ``sie021``; the same as run 019's).

=====  ===========  =============  ================  ==================  ===============================
Rail   Worst drop   Of the supply  Of the 3% budget  Left for the chip   Worst place
=====  ===========  =============  ================  ==================  ===============================
VDD    7.72 mV      1.10%          37%               1.90%               ``u_coef_mem/u_ram``
VSS    8.70 mV      1.24%          41%               1.76%               ``u_factor_mem_u_ram_clkbuf``
=====  ===========  =============  ================  ==================  ===============================

The chip's grid must keep its own drop from the bumps to the block's M7
straps within the column "Left for the chip", because the two drops add. The SRAM currents rest on the
specification's estimates (6 mW for each 256x128 and 3.5 mW for each
256x64 macro), so both drop figures are estimates.

4.3 Power
---------

The power of the block at TT on the bench's sustained workload is an
estimate, because the SRAMs have typical views only and their power is what
their Liberty and the specification's estimates give. The figures of the
sign-off run ``sie021`` are given in the following table.

=====================  ==========
Group                  Power (mW)
=====================  ==========
SRAMs                  56.96
Combinational          13.91
Sequential             12.92
Clock tree             11.78
Total                  95.57
=====================  ==========

Leakage is 1.18 mW of the total. The activity comes from a simulation
without cell delays, so glitch power is not counted.

5. Clocks
=========

5.1 Insertion delay and skew
----------------------------

Each clock has its own tree from its south pin. The Liberty views give the
insertion delay from the clock pin to the registers as clock tree path
arcs, nominal, as the earliest and latest register (rising edge). The
chip's tree must allow for them when it balances the block against its own
registers. The port budgets of section 5.2 count from the mean arrival,
which sign-off measures midway between the early and late arrival with the
SDC's 5% derates. The skew over all registers comes from the flow's own
clock report, late arrival with derates, which was run at SS and FF only.
The figures of run 021 (views, sign-off ``sie021`` and
``scripts/clock_report.tcl``) are given in the following table.

==========  ======  ====================  ============  ===================  ==================
Clock       Corner  Insertion (.lib, ps)  Mean arrival  Skew, port           Skew, all
                                          (ps)          registers (ps)       registers (ps)
==========  ======  ====================  ============  ===================  ==================
clk_core    SS      259.5 to 366.8        358.5         18.8                 102.0
clk_core    TT      198.7 to 283.0        263.3         14.7                 not run
clk_core    FF      163.3 to 234.6        210.3         12.6                 69.2
clk_fabric  SS      98.5 to 109.7         135.6         3.8                  7.2
clk_fabric  TT      77.9 to 86.9          101.3         3.2                  not run
clk_fabric  FF      65.9 to 73.8          82.4          2.9                  5.7
==========  ======  ====================  ============  ===================  ==================

The skew of the port registers is the largest distance of a register on a
port path from the mean. Sign-off holds it to 44.45 ps on clk_core and
100 ps on clk_fabric, 5% of each period, and its largest clock pin slew is
49.8 ps at TT against 60 ps (run 021).

5.2 Port budgets
----------------

Each port delay counts from the mean clock arrival of its clock at the
block's registers. An input delay is the time that the chip may take
outside the block, and an output delay the time that the chip needs after
the block's pin. Every minimum delay is 0, so the chip may change an input
right at the mean arrival. The functional budgets, the register that meets
each port (final database) and the worst arcs of the SS view of run 021
are given in the following table (``python3 scripts/view_arcs.py`` on
``sie_ss.lib``). Setup and hold are the constraints at the clock pin, the
largest over the port's bits and both edges, and clock to output is read at
5 fF beyond the pin's own wire (the view's table interpolated there).

The block keeps its own hold margin: at sign-off (``sie021``) its worst
hold is +7.65 ps at FF, +15.3 ps at TT and +21.6 ps at SS in both modes,
ports and SRAM pins included, and the path from each ``scan_in`` port to its
chain head has more than that. A block's hold read 4 to 6 ps worse in flat
chip timing than alone (the sign-off command's closing notes, section
"asap7, at 20,000 cells and more"), so the chip needs no margin of its own
for the block's internal and input paths beyond the port budgets below. In
release 1.0 (run 019) the ``scan_in[10:0]`` paths had +1.1 ps at FF and the
chip was asked to carry the margin; that no longer holds.

==================  ==========  ===========  ========  ========================================  ==========================
Port                Clock       Delay (ps)   Period    Register at the port                      SS view (ps)
==================  ==========  ===========  ========  ========================================  ==========================
``in_data``         clk_core    578 in       889       ``u_ingress/capture_data[k]``             setup -143.4, hold 232.7
``in_valid``        clk_core    578 in       889       ``u_ingress/capture_offered``             setup -154.0, hold 190.8
``in_ready``        clk_core    578 out      889       ``u_ingress/in_ready``                    clock to output 499.2
``rst_core_n``      clk_core    445 in       889       ``core_reset``, ``u_ingress/in_ready``    setup -168.3, hold 249.8
``scan_in[10:0]``   clk_core    445 in       889       First flop of chain k                     setup -126.9, hold 247.1
``scan_out[10:0]``  clk_core    445 out      889       Last flop of chain k                      clock to output 559.7
``eg_data``         clk_fabric  900 out      2,000     ``u_egress/eg_data[k]``                   clock to output 276.0
``eg_valid``        clk_fabric  900 out      2,000     ``u_egress/eg_valid``                     clock to output 286.6
``eg_last``         clk_fabric  900 out      2,000     ``u_egress/eg_last``                      clock to output 263.0
``eg_ready``        clk_fabric  900 in       2,000     ``u_egress/eg_data[k]``, ``eg_valid``     setup 260.0, hold 7.1
``rst_fabric_n``    clk_fabric  1,000 in     2,000     ``fabric_reset``, ``u_egress/eg_valid``   setup 51.0, hold 36.5
``scan_in[11]``     clk_fabric  1,000 in     2,000     First flop of chain 11                    setup 70.7, hold -30.2
``scan_out[11]``    clk_fabric  1,000 out    2,000     Last flop of chain 11                     clock to output 353.7
==================  ==========  ===========  ========  ========================================  ==========================

In shift mode every port is budgeted 2,000 ps in and out of a 5,000 ps
period on its own clock. The scan ports are idle in functional mode and
take the budget of the reset pin of their own clock beside them.

At FF the same view arcs are: ``scan_in[10:0]`` setup -105.8, hold 159.3;
``in_data`` setup -106.5, hold 154.3; ``eg_ready`` setup 154.7, hold 25.3;
``scan_in[11]`` setup 38.4, hold -15.3 ps (``sie_ff.lib``, run 021). The
block's worst slew is 0.2743 ns at FF (``u_ingress/_3879_/B``), 0.2726 ns at
SS and 0.2678 ns at TT, in both modes, against 0.32 ns (sign-off ``sie021``
and ``make slew-margin``); in release 1.0 it was 0.318 ns at FF.

A view holds one clock to output for each edge, the late one. At the same
corner the earliest change of an output comes sooner, by up to 24.5 ps at
SS, 17.4 ps at TT and 13.2 ps at FF (run 021, ``make check-views``, through
the clock tree's early arrival). The chip must keep that much hold margin on paths
from the block's outputs, most of all at FF.

6. Resets
=========

Each domain has a synchronous reset, active low, registered once inside
the block (``core_reset`` and ``fabric_reset``) before it reaches the
domain's logic. The port registers ``in_ready`` and ``eg_valid`` are
cleared by the input itself at the first edge that samples it low, so
neither stream accepts or offers a transfer while the logic behind it is
in reset. The interface document, section 4, gives the behaviour cycle by
cycle.

A reset of the core domain alone clears everything on clk_core, including
``LOAD``, and drops the beats in flight. With ``rst_core_n`` sampled high
from edge N on, ``in_ready`` is high after edge N+1 at the earliest, so the
first beat can be accepted at edge N+2. The fabric domain goes on running,
never completes a cut coefficient packet and sends one abort beat once the
reset handshake has ended.

A reset of the fabric domain alone cuts the packet in progress and drops its
rest. With ``rst_fabric_n`` sampled high from edge M on, ``eg_valid`` stays
low until after edge M+1 at the earliest, and the first beat is always an
abort beat. The core domain goes on running and continues with the next
subband.

The handshake between the domains takes at most 8 cycles of the slower clock
after the reset ends, and a reset pulse of one cycle of either clock is
always seen by the other domain.

7. Scan
========

``scan_en`` high selects scan shift, which runs at 200 MHz (5.0 ns) on both
clocks. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and holds
the flops of one clock only. The ASAP7 scan flop drives QN only, so every
stage inverts, and a chain of odd length returns its input inverted. The
SRAM chip enables are held off while ``scan_en`` is high. The chains of
run 021 (``scan_chains.txt`` of its build folder; run 021 kept run 019's
placement, so the chains are run 019's) are given in the following table.

=========================  ==========  =======  ========
Chains                     Clock       Flops    Inverts
=========================  ==========  =======  ========
0 to 8 and 10              clk_core    1,347    yes
9                          clk_core    1,348    no
11                         clk_fabric  90       no
=========================  ==========  =======  ========

A full load takes 1,348 shift cycles. The project's scan flush shifted a
pattern through all twelve chains of the final netlist of run 021 without
a mismatch.

8. SRAM models
==============

The SRAM macros have a typical view only. Timing at SS and FF uses that view
with a 10% derate, so every figure that depends on an SRAM arc, and the
power and drop figures of section 4, are estimates.

9. What was run
===============

The views of run 021 were written by ``make views`` from its final
database and read back by ``make check-views``. The check found the results
in the following table. It also failed, as it must, on a LEF with
``in_valid`` moved, on an SDC naming a missing port and on a fast view
that held the slow corner's arcs (742 arcs off, by up to 232.6 ps in run 021).

=================  ===================================================================
View               Result of the read-back
=================  ===================================================================
GDS, LEF           Outline of the GDS and its boundary layer equal the LEF and the die
                   (254.07 x 170.91 um)
LEF                228 pins, each on the database's layer and place and on its edge;
                   obstructions on M1 to M7 only
Netlist            226 ports, equal to the LEF's signal pins
Liberty            742 arcs at each corner within 2 ps of the block's own timing
                   with the corner's SPEF (worst 0.673 ps at SS, 0.650 ps at TT,
                   0.653 ps at FF)
SDC                Both modes read on the final netlist with no message and no
                   unmatched object, and check_setup clean
=================  ===================================================================

The sign-off run ``sie021`` checked the same database and GDS: routing,
DRC (on the 94 of 468 windows that its deck draws), LVS, timing at SS, TT
and FF in both modes, electrical rules, IR drop and power all passed.

Not run for these views: a chip-level timing of the block from its views
against flat timing of the netlist with its SPEF, and DRC on the windows
that the sign-off deck did not draw.
