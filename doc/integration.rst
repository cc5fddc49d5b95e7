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
Release 1.5 is the final database of run 031 with one metal-only change,
in which the spare inverter pair of cluster ``spare_c29`` is placed in
series on the path from ``scan_in[6]`` to its chain head for hold at FF
(section 8). On that database and its GDS, the sign-off run ``sie031``
(record) gave SIGNOFF PASS with 29 checks passed and the 11 goals met, and
the run ``sie031r`` (release bars) gave SIGNOFF PASS with 30 checks passed,
its comparison with that record included (README, results table). The
release keeps a hold margin of at least 5 ps at every corner in both modes
for the chip's flat timing (section 5.2). Its outline, pin map, power grid,
clock definitions and constraints are those of release 1.1 (run 021), and
its spare-cell grid that of release 1.2 (run 024), while its placement,
clock trees and wiring are its own. Figures of older runs below hold
for release 1.5 as well and are named as such.

1. Views
========

``make views`` writes the hand-off views into ``views/`` of the build
folder, each Liberty and SPEF corner in an OpenROAD session of its own.
``make check-views`` reads every view back in a fresh session (section 10).
The views are listed in the following table, with their sizes in release 1.5
(run 031).

=====================  ==========  ==============================================================
File                   Size        Content
=====================  ==========  ==============================================================
``sie.gds``            184.6 MB    Layout, streamed from the final database. The SRAM cells are
                                   empty, because the kit's fakeram has no layout
``sie.lef``            40 kB       Abstract: outline, pins, obstructions on M1 to M7
``sie.v``              22.7 MB     Final netlist without filler and tap cells
``sie_ss.lib``         172 kB      Timing model at SS (0.63 V, 100 C)
``sie_tt.lib``         172 kB      Timing model at TT (0.70 V, 25 C)
``sie_ff.lib``         172 kB      Timing model at FF (0.77 V, 0 C)
``sie_ss.spef``        186.9 MB    Parasitics extracted at each corner with the kit's rules
``sie_tt.spef``        186.9 MB
``sie_ff.spef``        186.9 MB
``sie_func.sdc``       108 kB      Functional mode constraints, every value resolved
``sie_shift.sdc``      108 kB      Scan shift constraints, every value resolved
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
the reference pin of its port delays (``u_egress/g_word[4].word[7]`` for
clk_core and ``u_egress/eg_data[34]`` for clk_fabric in release 1.5). The
kit's clock gate carries a condition on its clock arc that makes OpenSTA
stop the clock when ``scan_en`` holds the gate's test enable at 1. A timer
that reads the kit's sequential libraries as they are therefore leaves
13,564 endpoints of the shift mode unconstrained (release 1.5). The views,
their check and sign-off read a copy of those libraries without that
condition.

2. Outline and pins
===================

The outline and the core, fixed at RTL freeze (run 009), are given in the
following table.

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
of run 021 (pin centres, the same as in runs 015 and 019 and in the LEF of
release 1.5) is given in the following table, each edge in order from south
to north or from west to east.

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
release 1.5 on each layer (sign-off ``sie031``) is given in the following
table.

======  ===============
Layer   Wire (um)
======  ===============
M2      145,970
M3      225,068
M4      168,913
M5      61,369
M6      59,989
M7      1,420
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
following table (sign-off ``sie031``).

=====  ===========  =============  ================  ==================  ===============================
Rail   Worst drop   Of the supply  Of the 3% budget  Left for the chip   Worst place
=====  ===========  =============  ================  ==================  ===============================
VDD    7.72 mV      1.10%          37%               1.90%               ``u_coef_mem/u_ram``
VSS    9.44 mV      1.35%          45%               1.65%               ``u_factor_mem_u_ram_clkbuf``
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
sign-off run ``sie031`` are given in the following table.

=====================  ==========
Group                  Power (mW)
=====================  ==========
SRAMs                  56.96
Combinational          13.96
Sequential             12.98
Clock tree             11.79
Total                  95.68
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
The figures of release 1.5 (its views, sign-off ``sie031`` and
``scripts/clock_report.tcl`` on the release database) are given in the
following table.

==========  ======  ====================  ============  ===================  ==================
Clock       Corner  Insertion (.lib, ps)  Mean arrival  Skew, port           Skew, all
                                          (ps)          registers (ps)       registers (ps)
==========  ======  ====================  ============  ===================  ==================
clk_core    SS      286.0 to 395.8        373.0         22.2                 103.6
clk_core    TT      219.2 to 305.0        274.1         15.8                 not run
clk_core    FF      179.4 to 253.0        219.0         12.6                 71.8
clk_fabric  SS      97.4 to 109.4         134.3         3.8                  8.3
clk_fabric  TT      76.3 to 86.6          99.9          3.4                  not run
clk_fabric  FF      63.9 to 73.3          81.0          3.3                  7.6
==========  ======  ====================  ============  ===================  ==================

The skew of the port registers is the largest distance of a register on a
port path from the mean. Sign-off holds it to 44.45 ps on clk_core and
100 ps on clk_fabric, 5% of each period, and its largest clock pin slew is
35.6 ps at TT against 60 ps (``sie031``).

5.2 Port budgets
----------------

Each port delay counts from the mean clock arrival of its clock at the
block's registers. An input delay is the time that the chip may take
outside the block, and an output delay the time that the chip needs after
the block's pin. Every minimum delay is 0, so the chip may change an input
right at the mean arrival. The functional budgets, the register that meets
each port (release 1.5) and the worst arcs of its SS view are given in the
following table (``python3 scripts/view_arcs.py`` on ``sie_ss.lib``).
Setup and hold are the constraints at the clock pin, the
largest over the port's bits and both edges, and clock to output is read at
5 fF beyond the pin's own wire (the view's table interpolated there).

The block keeps its own hold margin. At sign-off of release 1.5
(``sie031``) its worst hold is +6.53 ps at FF, +13.97 ps at TT and
+19.44 ps at SS in both modes, ports and SRAM pins included. The path
from each ``scan_in`` port to its chain head has more, at least +8.45 ps at
FF (``scan_in[1]``), +18.94 ps at TT and +20.08 ps at SS (``scan_in[8]``).
A block's hold read 4 to 6 ps worse in flat chip timing than alone (the
sign-off command's closing notes, section "asap7, at 20,000 cells and
more"), so the chip needs no margin of its own for the block's internal and
input paths beyond the port budgets below.

==================  ==========  ===========  ========  ========================================  ==========================
Port                Clock       Delay (ps)   Period    Register at the port                      SS view (ps)
==================  ==========  ===========  ========  ========================================  ==========================
``in_data``         clk_core    578 in       889       ``u_ingress/capture_data[k]``             setup -161.5, hold 246.6
``in_valid``        clk_core    578 in       889       ``u_ingress/capture_offered``             setup -182.1, hold 221.0
``in_ready``        clk_core    578 out      889       ``u_ingress/in_ready``                    clock to output 516.3
``rst_core_n``      clk_core    445 in       889       ``core_reset``, ``u_ingress/in_ready``    setup -164.2, hold 244.0
``scan_in[10:0]``   clk_core    445 in       889       First flop of chain k                     setup -162.8, hold 271.8
``scan_out[10:0]``  clk_core    445 out      889       Last flop of chain k                      clock to output 580.7
``eg_data``         clk_fabric  900 out      2,000     ``u_egress/eg_data[k]``                   clock to output 282.6
``eg_valid``        clk_fabric  900 out      2,000     ``u_egress/eg_valid``                     clock to output 254.3
``eg_last``         clk_fabric  900 out      2,000     ``u_egress/eg_last``                      clock to output 242.8
``eg_ready``        clk_fabric  900 in       2,000     83 registers of ``u_egress``              setup 294.4, hold 16.5
``rst_fabric_n``    clk_fabric  1,000 in     2,000     ``fabric_reset``, ``u_egress/eg_valid``   setup 70.8, hold 21.0
``scan_in[11]``     clk_fabric  1,000 in     2,000     First flop of chain 11                    setup 53.5, hold -13.0
``scan_out[11]``    clk_fabric  1,000 out    2,000     Last flop of chain 11                     clock to output 341.0
==================  ==========  ===========  ========  ========================================  ==========================

The 83 registers that ``eg_ready`` meets are ``eg_data[k]``, ``eg_valid``,
``eg_last``, ``abort_pending``, ``out_abort`` and ``out_stale``, four bits
each of ``load_pointer`` and ``read_pointer``, and three bits each of
``load_gray`` and ``read_gray``. In shift mode every port is budgeted
2,000 ps in and out of a 5,000 ps period on its own clock. The scan ports
are idle in functional mode and take the budget of the reset pin of their
own clock beside them.

Four of the same arcs at FF (``sie_ff.lib``, release 1.5) are given in the
following table.

==================  ===========  =========
Port                Setup (ps)   Hold (ps)
==================  ===========  =========
``scan_in[10:0]``   -119.6       167.7
``in_data``         -120.7       164.2
``eg_ready``        146.9        25.0
``scan_in[11]``     26.3         -3.1
==================  ===========  =========

The block's worst slew is 0.2538 ns at SS (``u_egress/_6352_/A1``),
0.2530 ns at FF and 0.2434 ns at TT (``u_chol_tile/_69798_/A1``), in both
modes, against 0.32 ns (sign-off ``sie031`` and ``make slew-margin`` on the
release database).

A view holds one clock to output for each edge, the late one. At the same
corner the earliest change of an output comes sooner, by up to 37.5 ps at
SS, 25.8 ps at TT and 20.0 ps at FF (release 1.5, ``make check-views``,
through the clock tree's early arrival). The chip must keep that much hold
margin on paths from the block's outputs, most of all at FF.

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
from edge N on, ``in_ready`` is high after edge N+1, so the first beat can
be accepted at edge N+2. The fabric domain goes on running, never completes
a cut coefficient packet and sends one abort beat once the reset handshake
has ended. A beat that the port offers when the reset arrives stays offered
until it is transferred, ahead of the abort beat, and every packet formed
after the reset is sent complete.

A reset of the fabric domain alone cuts the packet that the port had begun
but not finished sending at the reset edge, and may cut the one whose first
beat it was offering then. The rest of a cut packet is dropped, and every
other packet is sent complete. With ``rst_fabric_n`` sampled high from edge
M on, ``eg_valid`` stays low until after edge M+1 at the earliest, and the
first beat is always an abort beat. The core domain goes on running and
continues with the next subband.

A reset pulse of one cycle of either clock is always seen by the other
domain. The interface document, section 4.3, gives how long the handshake
between the domains takes and when the abort beat follows it.

7. Scan
========

``scan_en`` high selects scan shift, which runs at 200 MHz (5.0 ns) on both
clocks. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and holds
the flops of one clock only. The ASAP7 scan flop drives QN only, so every
stage inverts, and a chain of odd length returns its input inverted. The
SRAM chip enables are held off while ``scan_en`` is high. The chains of
the released netlist (release 1.5, run 031, ``scan_chains.txt`` of the
flow's build folder) are given in the following table.

=========================  ==========  =======  ========
Chains                     Clock       Flops    Inverts
=========================  ==========  =======  ========
0, 1, 3 to 5, 7, 8 and 10  clk_core    1,348    no
2, 6 and 9                 clk_core    1,349    yes
11                         clk_fabric  99       yes
=========================  ==========  =======  ========

The path from ``scan_in[6]`` to the head of chain 6 also passes through
the two spare inverters of section 8, which leave its polarity unchanged.
A full load takes 1,349 shift cycles. The project's scan flush shifted a
pattern through all twelve chains of the final netlist of run 031 without
a mismatch.

8. Spare cells and metal-only changes
=====================================

The base layers hold 88 clusters of spare cells for a change of function
made in metal alone. Each cluster holds the 17 cells of the following
table, on a square grid of 18.954 um pitch whose columns run down the north
row's pin channels. Every logic cell has a cluster centre within 25 um
(Manhattan distance), and the largest distance in release 1.5 is
23.11 um. The specification's floorplan chapter derives the grid.

=========  =======================  =====  ========
Name       Cell                     Tie    Clusters
=========  =======================  =====  ========
inv1       INVx1_ASAP7_75t_R        low    88
inv2       INVx2_ASAP7_75t_R        low    88
buf2       BUFx2_ASAP7_75t_R        low    88
buf3       BUFx3_ASAP7_75t_R        low    88
nand2      NAND2x1_ASAP7_75t_R      high   88
nor2       NOR2x1_ASAP7_75t_R       high   88
and2       AND2x2_ASAP7_75t_R       high   88
or2        OR2x2_ASAP7_75t_R        high   88
xor2       XOR2x2_ASAP7_75t_R       low    88
xnor2      XNOR2x2_ASAP7_75t_R      low    88
aoi21      AOI21x1_ASAP7_75t_R      high   88
oai21      OAI21x1_ASAP7_75t_R      high   88
ao22       AO22x1_ASAP7_75t_R       high   88
flop0, 1   SDFHx1_ASAP7_75t_L       low    176
tiehi      TIEHIx1_ASAP7_75t_R      .      88
tielo      TIELOx1_ASAP7_75t_R      .      88
=========  =======================  =====  ========

Instances are named ``spare_c<NN>_<name>`` (1,496 in all, 186.0 um2) and
their tie nets ``spare_c<NN>_lo`` and ``spare_c<NN>_hi``. ``make spares``
lists each cluster with its place. Every input is on its cluster's tie
nets, every output is open, and the flops' clock pins are tied low, so the
spares are in no clock tree and on no scan chain, and their faults are not
tested. Gates, tie cells and tie nets are ``dont_touch`` in the database.
The flops are not, since a flagged flop stops OpenROAD's clock tree builder,
and are locked in place instead.

A metal-only change may alter the wires and vias of M1 to M7 (V1 to V6).
It keeps every cell in its place, the fill included, the contact layer V0
and everything from V7 up, the pins and the outline. ``make metal-eco``
starts from the released ``6_final.odb`` with ``ECO_SPARES`` naming the
spares to take. ``flow/metal_eco.tcl`` lifts the flags of those spares and
of their tie net, moves the spares' inputs from the tie net to the new
connections and sets the tie net's flag again. The changed nets are then
routed in rounds (``flow/metal_eco_rounds.sh``). In each round
``flow/metal_eco_route.tcl`` routes only the changed nets, in a session read
from the patched DEF in which every other net is held as special wiring,
and the changed wiring is spliced back into the database. The router there
does not apply corner spacing against the held wiring. For that reason
``flow/metal_eco_check.tcl`` runs the router's checker round the changed
nets on the result, and each marker on a changed net becomes a keep-out on
its layer (M2 or M3) for the next round. The stage fails if markers are
left after four rounds. It then writes the database, netlist, parasitics
and GDS, and compares every other net's wiring with the start.
``signoff/trial_metal_eco.toml`` signs the result off with the block's
limits and a ``[frozen]`` table that keeps the base layers, logic, pins,
pin order and outline (SIGNOFF PASS with frozen 12 of 12 on a trial change
of release 1.2 in run 026).

A change starts from the released ``6_final.odb``::

    make metal-eco ECO_BUILD=build/myeco ECO_START=build/<release>/6_final.odb \
        ECO_SPARES="spare_c53_inv1 spare_c53_inv2"
    signoff run signoff/trial_metal_eco.toml -D trial=myeco -D flow=<release> \
        --out build/myeco/signoff

where ``build/<release>`` is the release's build folder, whose
``1_synth.v`` the sign-off reads. ``ECO_START`` has no default. The stage as written wires a pair of spare
inverters into one net as a trial; a functional change edits
``flow/metal_eco.tcl``'s connections and lists its nets in the same way.

Release 1.5 takes two spares in one such change (``make release``). The
inverters ``spare_c29_inv1`` (INVx1) and ``spare_c29_inv2`` (INVx2) are
placed in series on net ``net12272``, between the hold buffer
``hold12273`` and the input buffer ``input9248`` on the path from
``scan_in[6]`` to its chain head ``u_chol_tile/partial_re[56]``, for hold
at FF. The driver lies 8.5 um from the cluster. The change was routed in
two rounds, and no net other than ``net12272``, its two new nets and the
tie net ``spare_c29_lo`` differs from run 031's final database. The
results of ``make spares`` on the release database are given in the
following table.

=================================  =====================================
Item                               Release 1.5
=================================  =====================================
Spares taken                       ``spare_c29_inv1``, ``spare_c29_inv2``
Largest distance to a cluster      23.11 um (``hold13399``)
Largest distance to a spare left   24.52 um (``inv1``, from ``hold11857``)
Spare kinds beyond 25 um           None
=================================  =====================================

9. SRAM models
==============

The SRAM macros have a typical view only. Timing at SS and FF uses that view
with a 10% derate, so every figure that depends on an SRAM arc, and the
power and drop figures of section 4, are estimates.

10. What was run
================

The views of release 1.5 were written by ``make views`` from the release
database of run 031 and read back by ``make check-views``. The check found
the results in the following table. It also failed, as it must, on a LEF
with ``in_valid`` moved, on an SDC naming a missing port and on a fast view
that held the slow corner's arcs (742 arcs off, by up to 240.3 ps).

=================  ===================================================================
View               Result of the read-back
=================  ===================================================================
GDS, LEF           Outline of the GDS and its boundary layer equal the LEF and the die
                   (254.07 x 170.91 um)
LEF                228 pins, each on the database's layer and place and on its edge;
                   obstructions on M1 to M7 only
Netlist            226 ports, equal to the LEF's signal pins
Liberty            742 arcs at each corner within 2 ps of the block's own timing
                   with the corner's SPEF (worst 1.063 ps at SS, 1.018 ps at TT,
                   1.014 ps at FF)
SDC                Both modes read on the final netlist with no message and no
                   unmatched object. check_setup reports nothing beyond the 176
                   tied clock pins of the unused spare flops
=================  ===================================================================

The sign-off run ``sie031`` checked the same database and GDS. Routing,
DRC (on the 94 of 468 windows that its deck draws), LVS, timing at SS, TT
and FF in both modes, electrical rules, IR drop and power all passed.

Not run for these views: a chip-level timing of the block from its views
against flat timing of the netlist with its SPEF, and DRC on the windows
that the sign-off deck did not draw.
