..
   ------------------------------------------------------------------
   015_clean_rebuild.rst   Whole block rebuilt from an empty build folder
   ------------------------------------------------------------------

Run 015: rebuild from an empty build folder
===========================================

The build folder was empty, so ``make signoff THREADS=8`` rebuilt the block
from synthesis to GDS, views and own checks. Two stage scripts changed
before global routing, each for a figure of run 014:

- ``grt.tcl`` repairs slew and capacitance with a margin of 20%, and once
  more after setup and hold repair. Run 014 had repaired to the Liberty
  limit on global-route estimates, and sign-off then read 49 to 70 pins a
  corner over 0.32 ns on the extracted block, on repair buffers and clones.
- ``grt.tcl`` sets the global-route capacity adjustment to 0.5 on M2 and 0.4
  on M3, with 0.25 kept on M4 to M7.

The second change came from the first attempt of this run, whose global
route with the stock 0.25 on every layer loaded the layers as run 014 did.
A global-route trial from the clock-tree database of the attempt, with the
stage's own commands up to ``global_route`` in a scratch folder, gave the
third column:

======  ===========  =============  ================
Layer   Run 014      0.25 on all    M2 0.5, M3 0.4
======  ===========  =============  ================
M2      40.07%       40.07%         46.91%
M3      32.33%       32.33%         37.70%
M4      22.70%       22.70%         29.28%
M5      7.66%        7.66%          12.40%
M6      15.43%       15.43%         17.83%
M7      0.27%        0.27%          0.57%
======  ===========  =============  ================

Each figure is the demand over the capacity left by the adjustment, so M2
and M3 show higher shares of a smaller capacity.

M2 carried 365,981 units of demand with 0.25 and 283,776 with 0.5, and
M4 and M5 took the difference, with no overflow and 0.4% more wire
(864,098 to 867,978 um). The router's pass of run 014 had left most of its
violations on M2 while M5 to M7 were nearly empty, so the first attempt
was stopped four minutes into detailed routing, and the stage ran again
with the new adjustment. A trial with 0.6 on M2, 0.5 on M3 and 0.35 on M4
was started beside it and stopped unread.

Stages
------

Synthesis, floorplan, placement and the clock trees gave the figures of run
014 to the picosecond, so those stages repeat on the same scripts:

==================  ===========  ==========  ===========  ===========
Stage               Setup WNS    Hold WNS    Area (um2)   Time
==================  ===========  ==========  ===========  ===========
Synthesis           .            .           .            6 min
Floorplan, grid     .            .           .            1 min
Global placement    .            .           .            29 min
Placement repair    +11.9 ps     .           22,437       4 min
Clock tree          +30.0 ps     +7.5 ps     .            16 min
Global route        +6.75 ps     +2.65 ps    23,582       34 min
Detailed route      .            .           .            41 min
ECO (routed)        +3.69 ps     -0.46 ps    .            4 min
Final, GDS          +3.69 ps     .           23,582       3 min
==================  ===========  ==========  ===========  ===========

Setup is clk_core at SS and hold is at FF, each on the estimates or
parasitics of its stage. At global route the first repair buffered 16
nets with 28 buffers for 14 slew and 2 capacitance misses, setup repair
resized 1,208 cells (1,012 of them threshold-voltage swaps) and inserted
125 buffers, and hold repair inserted 1,150 buffers for 1,080 endpoints.
The second slew repair, after the hold buffers, inserted one buffer. The
global route of the stage took the setup slack from +20.77 ps (stock
adjustment) to +6.75 ps.

Detailed routing
----------------

The router's first pass took 35 minutes where run 014 took 67, and left
15% fewer violations::

    [INFO DRT-0199]   Number of violations = 29587.
    [INFO DRT-0267] cpu time = 06:38:03, elapsed time = 00:35:13, memory = 32895.48 (MB), peak = 35345.50 (MB)

The router's table of violations by layer:

==============  ======  ======  ======  ======  ======  =====
Type            M2      M3      M4      M5      M6      Vias
==============  ======  ======  ======  ======  ======  =====
eolKeepOut      10,596  516     608     27      12      .
Recheck         5,754   3,545   763     90      15      .
Short           1,839   336     375     67      56      109
Metal spacing   618     1,370   429     67      3       .
EOL             1,507   132     99      5       2       .
Cut spacing     .       .       .       .       .       478
==============  ======  ======  ======  ======  ======  =====

M1 adds 143 spacing and 25 recheck markers, and M7 one short. Every net
is routed, with 678,843 um of wire (M2 149,016, M3 217,247, M4 170,285,
M5 68,127, M6 71,685 and M7 2,480 um) and 1,176,710 vias. Against run 014,
M2 lost 30,870 um of wire and M5 gained 25,616 um.

ECO and final database
----------------------

The ECO stage now also swaps threshold voltages for slew and hold, with
footprints and pins kept, so no wire moves. Its first version stopped with
a segmentation fault, because a swap invalidated the timer's path objects
that the loop still held, and the stage now finds each path again and reads
it into names first. On the routed block it read::

    eco: before
    worst slack max 3.69
    worst slack min -0.46
    eco: u_stat_bank1/_1126_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
    eco: u_stat_bank1/_1126_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    eco: u_mult_array/u_lane1/partial_im[1]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: u_stat_bank0/read_pending[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: u_sequencer/write_data[101]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: 0 nets with changed pins
    eco: after
    worst slack max 3.70
    worst slack min 2.22

The three pins over 300 ps of slew all lie on the net of one inverter,
which was swapped twice, to SLVT. On each of the three hold paths under
2 ps no cell nearer the scan input could take a slower threshold voltage
with 20 ps of setup left, so the launching flop took RVT. The final stage placed 460,324 filler cells, and the block
has 114,139 cells in its netlist at 57% utilization.

Own checks
----------

``make checks`` ran on the final block before the ECO, and the checks that
read timing or cell types ran again after it with the same results:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``scan_flush.py``           12 chains traced and shifted, 0 mismatches, 107 s
``lockstep.py``             11 runs, 279,766 clk_core and 124,342 clk_fabric
                            cycles, 0 mismatches, 414 s
``clock_report.tcl``        clk_core skew 99.2 ps at SS, 76.6 ps at FF; insertion
                            351.4 to 450.6 ps at SS
``vt_share.py``             SLVT 17.7% of 114,139 cells
``slice_report.tcl``        13 of 13 registers inside their regions
``utilization.tcl``         56.68%
``xcheck.sh``               Pass, and the run without reset fails as it must
==========================  =====================================================

Each check also ran on its bad input and failed there. The lockstep check
ran by hand on the final netlist before its rule joined ``make checks``.

Sign-off
--------

``signoff run signoff/sie.toml -j 8 --record -D flow=flow --out
build/signoff/sie`` ran every check on the final database and GDS before
the ECO, in 58 minutes with a peak of 11.3 GB, and wrote
``runs/signoff.csv``. After the ECO, ``signoff run --record --only
slack,electrical,equiv,lvs,power,structure,placement,corners,parasitics,clocks,size,gatesim
--out build/signoff/sie-eco`` ran the checks that the swaps could move, in
41 minutes, and renewed the slack figures of the file. Summary lines, with
the reasons of the open items shortened:

==============  ======  ==========================================================
Check           Result  Figures
==============  ======  ==========================================================
lock            PASS    2 of 2
design          PASS    14 of 14
size            PASS    98,135 cells, buffers and ties aside (after the ECO)
bench           PASS    15 of 15
coverage        PASS    3 of 3
mutants         PASS    2 of 2, the 4 known survivors
structure       PASS    6 of 6 (after the ECO)
placement       PASS    4 of 4 (after the ECO)
equiv           PASS    6 of 6 (after the ECO)
crossings       PASS    4 of 4
gatesim         PASS    22 of 22 (after the ECO)
grid            PASS    7 of 7
macros          PASS    11 of 11
power           PASS    95.86 mW at TT on the workload run (after the ECO)
ir              PASS    VDD 1.10%, VSS 1.27% worst drop
corners         PASS    11 of 11 (after the ECO)
parasitics      PASS    3 of 3 (after the ECO)
clocks          PASS    16 of 16 (after the ECO)
sdc             PASS    23 of 23
constrained     PASS    19 of 19
exceptions      PASS    3 of 3
goals           PASS    1 of 1
slack           PASS    36 of 36 after the ECO; before it, hold -0.2 ps at FF on
                        one scan input
electrical      PASS    0 pins over after the ECO, worst slew 0.2896 ns at SS;
                        before it, one pin at 0.3223 ns
lvs             OPEN    1,403 shorts, 47 M2 wires missing from the GDS
drc             OPEN    14 rules beyond a stock block's on 94 of 468 windows
routing         OPEN    4 of 44 items, the router's one pass
rtl             OPEN    2,824 of 15,042 registers unproved (tool: merged
                        registers)
==============  ======  ==========================================================

After the ECO, sign-off reads clk_core setup at +10.4 ps at SS, and hold at
+2.2 ps at FF, +12.0 ps at TT and +18.3 ps at SS, in both modes. The
electrical item failed once more only on its pending row, which is now
removed, as is the row of the record check, which failed only because the
file did not exist before this run. Against run 014 the slew misses fell
from 49 to 70 pins a corner to one, and LVS shorts from 1,959 to 1,403,
while the M2 wires missing from the GDS rose from 35 to 47 and
V1.M2.EN.2 markers from 26,360 to 28,419. The DRC, LVS and routing
figures come from the GDS before the ECO, whose swaps changed cell
flavours only. The LVS short groups and the router's shorts were not
compared.

The signoff ``rtl`` check, retried with version 1.6d, still leaves the
merged registers without a partner. On the clock-tree netlist of this run,
listing the 114 unpaired RTL bits as moved registers as well raised the
count from 2,762 to 2,803, so that list was not kept. The lockstep
simulation of ``scripts/lockstep.py`` stands in.

What was not run: later router passes, the routing, DRC, LVS and rtl
checks on the GDS after the ECO, and the scan flush and lockstep checks on
the netlist after the ECO, whose equivalence with the synthesis netlist
the ``equiv`` check proves.
