..
   ------------------------------------------------------------------
   021_hold_slew_margin.rst   Hold and slew margin of release 1.1
   ------------------------------------------------------------------

Run 021: hold and slew margin of release 1.1
============================================

Release 1.0 (run 019) signed off with hold at FF +1.1 ps on the path from
``scan_in[1]`` to the head of chain 1, and its worst slew 0.318 ns at FF on
``u_chol_tile/_72933_/A3``, against the limit of 0.32 ns. Hold inside a
block read 4 to 6 ps worse in flat chip timing than alone (the sign-off
command's closing notes, section "asap7, at 20,000 cells and more"), so
release 1.1 keeps its own margin: hold at least +5 ps at every corner in
both modes, worst slew at most 0.304 ns (5% under the limit) and setup at
SS at least +20 ps. The hold and setup targets are goals in
``signoff/sie.toml``; the slew target is measured by
``scripts/slew_margin.tcl`` (``make slew-margin``).

The RTL, the testbench, the constraints' values, the outline, the
floorplan and the locked limits are those of release 1.0.

Diagnosis on the run 019 databases
----------------------------------

All figures in this section were read on the databases of run 019
(``5_1_grt.odb`` with its global routes, ``5_2_route.odb`` with the SPEF
that the ECO stage extracted from it, ``6_final.odb``), before any new run.

**Order of parasitics and constraints.** ``at_mean_arrival`` picks the
reference register of every port budget from the arrivals that the timer
has when the SDC is read. The ECO and sign-off read the parasitics first.
The clock tree stage read the SDC before its placement estimate, the
global-route stage read it before global routing, and the final stage's
own report read it before the SPEF. ``scripts/hold_endpoints.tcl`` read
the global-route database of run 019 with its estimate first and the SDC
after it: the worst hold there is +5.01 ps
(``u_ingress/capture_data[67]`` D, a port path), where the stage itself
had reported +12.00 ps with the SDC first. Setup read +32.99 ps, against
+31.91 ps.

**Hold lost from global route to routing.** The same script read every
endpoint on the global-route estimate and on the extracted routing of the
same netlist, both with the SDC after the parasitics, and
``scripts/hold_classes.py`` compared them. The worst 200 routed endpoints
lost 1.11 ps at the median, 9.01 ps at the 95th percentile and 22.16 ps at
most. The loss depends on the class of endpoint (endpoints under 40 ps
routed, ps)::

    class                      endpoints  median     p95     p99     max
    register to register           19099    0.76    2.39    4.42   17.99
    input port to register           145   -3.10    1.18    9.37   15.94
    SRAM inputs                      412    3.66   11.08   19.08   26.14

On the worst paths of the two last classes the routed data path is faster
than the estimate by more than its capture clock is. On ``scan_in[1]``
the port's reference register came 18.9 ps earlier, the data path from the
pin to the chain head 15.7 ps shorter (43.2 to 27.5 ps) and the capture
clock 20.7 ps earlier: 13.55 ps lost, from +9.75 to -3.80 ps. On
``u_stat1_mem1/u_ram/wd_in[53]`` the data arrived 38.6 ps earlier and the
launch clock 19.4 ps earlier: 18.7 ps lost.

**Scan chain heads.** ``scripts/scan_heads.tcl`` traced each ``scan_in``
port to its chain head at FF (routed, run 019). All twelve pins sit within
1.1 um of each other on the south edge at x = 107 um; the heads lie 12 to
211 um away, and every clk_core head is clocked 15 to 35 ps after the
port's reference register (195.79 ps)::

    port         pin (um)      chain head                                           head (um)          ref capture   dist   slack
    scan_in[0]   (107.1, 0.0) u_vector_reg/g_buffer[1].g_slot[2].samples[37]/SI    ( 16.1, 20.5)  195.79  222.58  111.6    0.02
    scan_in[1]   (107.4, 0.0) u_vector_reg/g_buffer[0].g_slot[1].samples[65]/SI    ( 33.8, 24.6)  195.79  219.63   98.2   -3.80
    scan_in[2]   (107.5, 0.0) u_chol_tile/u_pivot/v_sum[8]/SI                      ( 71.0,  8.6)  195.79  225.85   45.1    6.67
    scan_in[3]   (107.6, 0.0) u_chol_tile/u_pivot/v_sum[49]/SI                     (100.6,  5.1)  195.79  226.32   12.1   20.77
    scan_in[4]   (107.7, 0.0) u_chol_tile/u_pivot/y1_shifted[23]/SI                (108.3, 27.8)  195.79  230.33   28.4   10.15
    scan_in[5]   (107.8, 0.0) u_chol_tile/u_pivot/correction_sum[2]/SI             (129.5,  6.8)  195.79  230.06   28.5   20.00
    scan_in[6]   (107.9, 0.0) u_chol_tile/product2[1]/SI                           (163.1, 19.2)  195.79  211.01   74.4    6.09
    scan_in[7]   (108.0, 0.0) u_chol_tile/rounding_valid/SI                        (174.1, 45.4)  195.79  229.23  111.5    7.86
    scan_in[8]   (108.1, 0.0) u_chol_tile/u_pivot/scaled_re[21]/SI                 (189.2, 13.8)  195.79  228.47   94.9    7.47
    scan_in[9]   (108.2, 0.0) u_chol_tile/sum_im[4]/SI                             (233.3, 22.1)  195.79  228.88  147.3   25.47
    scan_in[10]  (107.2, 0.0) u_acc_lane0/real_pair[46]/SI                         ( 31.8,  6.2)  195.79  221.04   81.6    4.03
    scan_in[11]  (107.3, 0.0) u_egress/eg_data[11]/SI                              (246.1, 72.1)   76.57   86.33  210.8   65.05

The three thin heads (chains 0, 1 and 10) lie 80 to 112 um west of the
pins, on leaves 21 to 27 ps after the reference register. Their paths have
a long wire, which the global-route estimate gave more delay than the
routing did, so they looked safe before routing (+8.4 to +9.8 ps) and
were not repaired; the near heads (chains 3 to 5, 12 to 29 um) kept 10 to
21 ps. No head is early in the tree: the earliest clk_core head (chain 6)
is 15 ps after the reference. A chain order whose heads sit next to the
pins would shorten those wires, but it changes the scan stitching at
placement and every netlist check after it; a port-path margin in the
repair before routing gives the same heads their delay without that, so
the chain order stays.

**Slew.** ``u_chol_tile/_72933_/A3`` is the last of 82 loads of
``u_chol_tile/net4713``, driven by one ``BUFx10_ASAP7_75t_SL``
(``place4714``) at (187, 112) um along a row of AND3 gates to (150, 106)
um, 17.2 fF of wire. The pin's slew is 0.2926 ns at SS, 0.2982 ns at TT
and 0.318 ns at FF. The net is wire-dominated: the driver's own output
slew is 16 to 33 ps, and the far pin's slew comes from the wire's
resistance times the capacitance behind it. The kit's FF views give the
input pins more capacitance than the SS views (38.4 to 50.7 fF on this net
at FF, 30.5 to 41.8 fF at SS), so the far end is slowest at FF although
every cell is faster there. The global-route estimate gave the pin 0.222
ns, which the repair with its 20% slew margin (0.256 ns) left alone.
Routed slew over 0.25 ns came out 1.24 times the estimate at the median
and up to 1.46 times (157 pins, all corners' worst); the 28 pins over
0.29 ns were all on this net, at 1.43 to 1.46 times.

Fix
---

- Every stage that repairs or reports timing reads its parasitics and then
  the SDC (``flow/timing_order.tcl``): the clock tree stage estimates
  placement parasitics before it reads the SDC after the tree; the
  global-route stage reads only the SDC's clocks (for the router's clock
  layers) until its global routes give parasitics, then the whole SDC; the
  final stage's timing report runs in a session of its own
  (``flow/final_report.tcl``) that reads each corner's SPEF and then the
  SDC.
- Hold margins at global route by class: 12 ps for register-to-register
  paths (their 99th-percentile loss of 4.4 ps plus 5 ps, rounded up to the
  margin that run 014 found workable), 21 ps for registers fed by input
  ports (15.9 + 5) and 31 ps for SRAM inputs (26.1 + 5). The two extras
  are set as hold uncertainty on the clock pins of the 218 port-fed
  registers and the 7 SRAMs, for the repair only.
- Slew margin of the repair at global route from 20% to 35%: 0.304 ns
  routed at 1.46 times the estimate needs 0.208 ns, 35% under the limit.

Judged at global route
----------------------

``make grt THREADS=12`` rebuilt the clock tree and global-route stages on
run 019's placement. The clock tree stage gave the same result as run 019
within a few cells (3,015 hold buffers against 3,004). Figures on the
flow's timer, read in a fresh session by ``scripts/hold_endpoints.tcl``
with the global-route estimate first and the SDC after it, scan enable
free (both modes' paths), worst over both corners:

==========================  ==========  ==========  ===========  ============  =============
Global route                Setup (ps)  Hold (ps)   Worst slew   Hold buffers  Area (um2)
                                                    (ns)         at this stage
==========================  ==========  ==========  ===========  ============  =============
Run 019 (release 1.0)       +32.99      +5.01       0.255        278           23,209
Trial 021a                  +0.43       +11.89      0.208        815           23,282
Run 021b                    +36.06      +11.89      0.208        625           23,268
==========================  ==========  ==========  ===========  ============  =============

**Trial 021a** gave the extra 9 ps of hold margin to every register that an
input port reaches (218 registers), not to the chain heads alone. The
in_data capture registers, whose loss was at most 2.5 ps, then took hold
buffers: ``u_ingress/capture_data[92]`` went from +19.3 to +40.6 ps of hold
and from +69.3 to +0.43 ps of setup (the stage's own report read -5.36 ps).
The path lies between a 578 ps input budget and its hold check, and one
``BUFx2_ASAP7_75t_R`` gives about 20 ps at FF and 38 ps at SS. The extra
margin was then restricted to the twelve chain heads, the only port
endpoints with a large loss (``flow/timing_order.tcl``).

**Run 021b** (commit ``30f01a9``): 594 endpoints under their margins, 625
hold buffers; 192 slew buffers in 117 nets from the first repair with the
35% margin (run 019: 19 in 12 nets). No overflow, 845,336 um of global
route. The chain heads read +19.45 to +32.71 ps (chain 11 +75.15 ps), the
SRAM inputs +30.37 ps at the worst, and the block's worst slew is 0.2079
ns (``u_normalizer/_10272_/B``). The slew repair split the net of release
1.0's worst pin: ``place4714`` now drives 19 loads on
``u_chol_tile/net4713``, and a new repair buffer the other 64 on
``u_chol_tile/net12768``, ``_72933_/A3`` among them.

Detailed route, ECO and final database
--------------------------------------

``make route THREADS=12`` at ``30f01a9`` (the router on 14 threads, beside
the synthesis-to-global-route build of the clean clone of run 022 for
nearly all of its 64 minutes) routed the block to zero violations::

    [INFO DRT-0199]   Number of violations = 30718.
    [INFO DRT-0199]   Number of violations = 3818.
    [INFO DRT-0199]   Number of violations = 2676.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:46:15, elapsed time = 01:04:10, memory = 32955.91 (MB), peak = 37760.91 (MB)
    droute: 0 router violations left

with 654,425 um of wire and 1,132,500 vias (run 019: 653,139 um and
1,128,994). ``make gds THREADS=8`` at ``5b29257`` then ran the ECO (hold
margin 6 ps, the 5 ps goal and the 1.1 ps by which this timer and sign-off
differed in run 018), the final stage and the GDS. The ECO read each
corner's SPEF and then the SDC, and found nothing to do::

    eco: before
    worst slack max 37.92
    worst slack min 7.65
    eco: 0 drivers swapped for slew
    eco: 0 cells swapped for hold
    eco: 0 delay buffers inserted for hold
    eco: 0 nets with changed pins
    eco: 188023 router patches in the database

The final stage's report, now in its own session with the SPEF first
(``6_final_report.log``), reads the same +37.92 ps setup and +7.65 ps hold.
No delay buffer was needed after routing, so the ECO's delay buffers stay
off (``ECO_BUFFERS=0``), and the remedy of the sign-off command's closing
notes for DRT-1231 was not tried on this database.

Sign-off
--------

``signoff run signoff/sie.toml -j 8 -D flow=flow --record --out
build/signoff/sie021`` on the final database and GDS of this run, beside
``make views check-views`` and ``make checks``::

    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst hold at FF is now a register-to-register shift path,
``u_mult_array/u_lane1/product_im_sum[12]`` to the SI pin of
``u_egress/g_word[4].word[38]``, +7.65 ps in both modes; its worst setup at
SS is the port path ``in_data[107]`` to ``u_ingress/capture_data[107]``,
+38.1 ps. The worst slew is on ``u_ingress/_3879_/B`` at every corner.
``make slew-margin`` (part of ``make checks``) measured the same slews on
the final database with the flow's SPEF and failed, as it must, at a bound
of 0.2 ns. Before and after, at sign-off:

=============================  ===================  ===================
Figure                         Release 1.0          Release 1.1
                               (run 019, sie019)    (run 021, sie021)
=============================  ===================  ===================
Setup, func, SS / TT / FF      +29.8 / +126.6 /     +38.1 / +115.3 /
(ps)                           +166.8               +158.6
Setup, shift, SS (ps)          +490.4               +493.2
Hold, both modes, SS / TT /    +13.5 / +7.6 / +1.1  +21.6 / +15.3 / +7.65
FF (ps)
Worst slew, SS / TT / FF (ns)  0.2926 / 0.2982 /    0.2726 / 0.2678 /
                               0.318                0.2743
Worst capacitance, FF (fF)     18.74                18.34
Hold buffers (tree + global    3,004 + 278          3,015 + 625
route)
Slew buffers at global route   19 in 12 nets        192 in 117 nets
Cell area at sign-off (um2)    15,348.9             15,407.3
Area with SRAMs, final (um2)   23,209               23,268
Wire (um)                      653,140              654,425
Power at TT (mW, estimate)     95.49                95.57
IR drop VDD / VSS              1.10% / 1.24%        1.10% / 1.24%
Router                         1 h 0 min            1 h 4 min
=============================  ===================  ===================

The hold repair added 347 buffers at global route and 59 um2 of cell area
(0.4%); setup at SS gained 8.3 ps, since the SDC after the parasitics and
the wider slew repair changed what the setup repair saw.

Own checks of the same build (``make checks``, ``make views
check-views``): scan flush passes on 12 chains and detects the corrupted
netlist; lockstep passes (279,766 clk_core and 124,342 clk_fabric cycles)
and fails on the corrupted netlist (43,407 mismatches); the four-state
check passes and fails without reset; clock reports at SS and FF; SLVT
19.4% of 110,092 cells, and the check fails at 1%; 13 of 13 sliced
registers in their regions; utilization 55.92%; slew margin passes at
0.304 ns and fails at 0.2 ns; ``check_views`` passes (Liberty within
0.673, 0.650 and 0.653 ps at SS, TT and FF) and fails on each of its three
broken views.

``signoff run signoff/sie.toml -j 6 -D flow=flow --release --out
build/signoff/sie021r`` then ran on the same database, with the record of
``sie021`` committed (``0ee899c``), beside the clean-clone sign-off of run
022::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
