..
   ------------------------------------------------------------------
   019_hold_eco.rst   Clean rebuild with the hold ECO on the routed database
   ------------------------------------------------------------------

Run 019: clean rebuild with the hold ECO on the routed database
===============================================================

``make route THREADS=12`` rebuilt the block from an empty ``build/flow``
at commit ``6dc9c6a``, and ``make -j3 signoff THREADS=4
SIGNOFF_THREADS=8`` took it from the routed database to the sign-off run
at commit ``3eb0c02`` (the second of its two ECO runs). The stages up to routing have the inputs of
run 018, and the ECO stage (``flow/eco.tcl``) is new: it reads the
constraints after the parasitics, and mends a hold miss that no
threshold-voltage swap can mend with a delay buffer, whose nets it routes
again.

Diagnosis: the hold miss of run 018
-----------------------------------

Run 018 missed hold at FF by 2.7 ps at sign-off, on the path from
``scan_in[1]`` through its input buffer to the first flop of chain 1,
while the ECO's timer had read +2.75 ps as the block's worst hold on the
same database and parasitics. Both timers count a port's input delay from
the clock arrival at a reference register, which ``at_mean_arrival`` (the
sign-off command's SDC library) picks as the register nearest the mean
clock arrival, from the arrivals that the timer has at the moment the SDC
is read. Sign-off reads the SPEF first and the SDC after it. The flow's
ECO read the SDC first, so the register was picked from arrivals without
wire parasitics: at FF it lay 19 ps later than sign-off's, and the port
path read 5.4 ps better than at sign-off. With the SDC read after the
SPEF, the flow's timer read -3.80 ps on that path on the run 018
database, 1.1 ps below sign-off's -2.7 ps.

Fix
---

- The ECO stage reads each corner's SPEF and then the SDC, as sign-off
  does, and repairs hold to a margin of 5 ps: the 1.1 ps by which this
  timer and sign-off still differ, and the 4 to 6 ps that a block's hold
  lost in flat chip timing (the sign-off command's closing notes, section
  "asap7, at 20,000 cells and more").
- A hold miss whose path has no cell that a slower threshold voltage can
  slow while keeping 20 ps of setup gets a ``BUFx2_ASAP7_75t_R`` in front
  of its endpoint (``insert_buffer -load_pins``) where the path has at
  least 60 ps of setup slack. The incremental global router starts before
  the first buffer; only the new buffers are legalised, every other cell
  locked; the two nets of each buffer lose their wires and are routed
  again by the global and the detailed router, on the routed database.
- The buffer is found as the new driver of its endpoint's net:
  ``insert_buffer`` puts it into the endpoint's module under a numbered
  name (``u_vector_reg/eco_hold_013305``). A trial on the global-route
  database of this run, before detailed routing, found this and proved
  the sequence up to the detailed router: 201 buffers at a trial margin
  of 8 ps with no parasitics, 315 nets touched, all legalised and
  globally routed again.
- When the router stops with DRT-1231 (a pin without an access point, run
  015), the nets of the named pins lose their wires and the call runs
  again, up to three times. The stage fails if a net is left unrouted, if
  the router leaves a violation, or if the database holds no router patch.

Stages
------

Times are wall-clock, from the databases' write times. This machine is
faster than run 018's: every figure up to the routed database equals run
018's, at a third of the time for the router.

==================  ===========  ==========  ============  ============  ===========  ===========
Stage               Setup WNS    Hold WNS    Hold buffers  Area (um2)    Run 018      Run 019
==================  ===========  ==========  ============  ============  ===========  ===========
Synthesis           .            .           .             .             9 min        3 min
Floorplan, grid     .            .           .             .             .            0.3 min
Global placement    .            .           .             .             33 min       18 min
Placement repair    +9.8 ps      .           .             22,351        4 min        2.5 min
Clock tree          -7.42 ps     +9.51 ps    3,004         .             17 min       8 min
Global route        +31.91 ps    +12.00 ps   3,282         23,209        32 min       14 min
Detailed route      .            .           .             .             2 h 45 min   1 h 4 min
==================  ===========  ==========  ============  ============  ===========  ===========

Global route had no overflow, with 845,450 um of wire. The router's
counts were those of run 018, iteration for iteration::

    [INFO DRT-0199]   Number of violations = 30510.
    [INFO DRT-0199]   Number of violations = 3797.
    [INFO DRT-0199]   Number of violations = 2558.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:32:37, elapsed time = 01:00:08, memory = 31786.60 (MB), peak = 37232.89 (MB)
    droute: 0 router violations left

with 653,139 um of wire, as in run 018.

ECO
---

The ECO stage ran twice on the routed database of this run.

**With delay buffers.** After the SPEF and then the SDC were read, the
flow's timer read setup at SS +29.81 ps and hold at FF -3.80 ps, on the
``scan_in[1]`` path of run 018 (``make_signoff_buffers.out`` and
``5_3_eco_buffers.log`` in the build folder)::

    eco: before
    worst slack max 29.81
    worst slack min -3.80
    eco: input8972 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    eco: input8969 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    eco: input8970 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    eco: 3 cells swapped for hold
    eco: 3 delay buffers inserted for hold
    eco: 6 nets with changed pins

The three swaps are the input buffers of ``scan_in[1]`` and
``scan_in[0]`` and one buffer before an SRAM address pin. Three endpoints
stayed under the 5 ps margin and got a delay buffer each. The second call
of the detailed router on the routed block then worked on the whole
block, not on the six nets:

==========================  ===========  ============
Router iteration            Violations   Time
==========================  ===========  ============
First pass                  1,932        16 min 14 s
1                           1,847        14 min 35 s
2                           stopped, DRT-1231 on
                            ``u_chol_tile/u_pivot/v_sum_pairs[2]`` SE
First pass, second call     3,785        14 min 30 s
1                           3,694        14 min 52 s
2                           3,706        6 min 13 s
3                           1,855        6 min 28 s
4 to 64                     1,847        under 1 min, no change
==========================  ===========  ============

The DRT-1231 retry worked as written: the pin's net lost its wire and the
call ran again. But the count stood at 1,847 from the fourth iteration on,
and the stage then stopped on a script fault of its own (the marker file's
name was not substituted inside the ``tee`` call; fixed). One router call
on a routed database restarts pin access on every net, as in run 016, so
three buffers cost more router time than the whole block's routing and
did not converge. The delay buffers are therefore off by default
(``ECO_BUFFERS=0`` in the Makefile, part of the stage's stamp), and stay
as the documented route for a later release with a router that routes
only the touched nets.

**With threshold-voltage swaps only** (the stage as committed). The same
three swaps, no buffer, no routing change, and every router patch kept::

    eco: 3 cells swapped for hold
    eco: hold at u_vector_reg/g_buffer[0].g_slot[1].samples[65]$_DFF_P_/SI below the margin, no delay buffer (ECO_BUFFERS is not 1)
    eco: hold at u_stat1_mem0/u_ram/addr_in[5] below the margin, no delay buffer (ECO_BUFFERS is not 1)
    eco: hold at u_vector_reg/g_buffer[1].g_slot[2].samples[37]$_DFF_P_/SI below the margin, no delay buffer (ECO_BUFFERS is not 1)
    eco: 0 delay buffers inserted for hold
    eco: 0 nets with changed pins
    eco: 187814 router patches in the database
    eco: after
    worst slack max 29.81
    worst slack min 0.03
    tns max 0.00

From global route to the extracted routing, setup on the flow's timer
went from +31.91 to +29.81 ps (2.1 ps lost) and hold from +12.00 to
-3.80 ps. The hold figures are not alike: the global-route stage reads
the SDC before its estimated parasitics, as the ECO of run 018 did (there
+2.75 ps routed, 9.25 ps lost), while the ECO now reads it after the SPEF,
which moves the port paths' reference register.

The ``scan_in[1]`` path moved from -3.80 to +0.03 ps at FF, with its input
buffer at the regular threshold voltage (20.66 ps at FF). The next
endpoints read +3.46 ps (``u_stat1_mem0/u_ram/addr_in[5]``) and +4.12 ps
(``u_vector_reg/g_buffer[1].g_slot[2].samples[37]`` SI). The 5 ps margin
that the stage aims at is thus not reached on three endpoints; sign-off's
bar is 0. ECO, final database and GDS took 10 minutes. The final stage
found no short wire end to patch, and the standard-cell area is 15,484
um2 (23,209 um2 with the SRAMs), as in run 018.

The final stage (``flow/final.tcl``) still reads the SDC before the SPEF
for its own timing report, so its port-path hold figures differ from
sign-off's (it reports +2.75 ps as the worst hold at FF). That report
decides nothing; the ECO's and sign-off's figures above do.

Sign-off
--------

The first sign-off run, started by ``make -j3 signoff THREADS=4
SIGNOFF_THREADS=8`` on the final database and GDS beside the views and the
own checks, passed every check but one::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 15349, recorded as 15722 (within 314)
            fail setup_slack_ns: 0.029815, recorded as 0.010412 (within 0.0178)
            fail wire_length_um: 6.5314e+05, recorded as 6.7884e+05 (within 1.36e+04)
    SIGNOFF FAIL sie (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record (``runs/signoff.csv``) held the figures of run 015, whose
routing had not converged. ``signoff run signoff/sie.toml -j 10 -D
flow=flow --record --out build/signoff/sie019`` then ran the whole sign-off
again on the same database and wrote this run's figures to the record:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 22 minutes on 10 cores (19:26 to 19:48 UTC), alone on the machine
but for the first stages of the clean-checkout build (below).

The figures of that run:

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
slack                          36 of 36 items; setup at SS +29.8 ps (func), hold at FF
                               +1.1 ps (``scan_in[1]`` to the first flop of chain 1, both
                               modes; run 018: -2.7 ps), hold at TT +7.6 ps, at SS +13.5 ps
electrical                     13 of 13; worst slew 0.318 ns at FF (limit 0.32), worst
                               capacitance 18.74 fF (limit 23.04)
clocks                         16 of 16; port registers within 19.4 ps of the mean at SS
                               (limit 44.45), clock pin slew 50.1 ps at TT (limit 60)
routing                        6 of 6; 653,140 um, 1,128,994 vias, no router violation
drc                            3 of 3; no marker beyond a stock block's on 94 of 468
                               windows, no database shape missing from the GDS
lvs                            7 of 7
rtl, equiv, gatesim            6 of 6, 6 of 6, 22 of 22
ir                             VDD 1.10% (7.72 mV), VSS 1.24% (8.70 mV), limit 3%
power                          95.49 mW at TT on the workload (estimate)
mutants                        28 of 30 and 19 of 20
=============================  ==========================================================

``signoff run signoff/sie.toml --release -j 10 -D flow=flow --out
build/signoff/sie019r`` then applied the release bars to the same
database, with the record compared (19:51 to 20:14 UTC)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (``make checks check-views`` in the same ``make signoff``):
scan flush passes on 12 chains and detects the corrupted netlist; lockstep
passes (279,766 clk_core and 124,342 clk_fabric cycles, no mismatch) and
fails on the corrupted netlist (43,407 mismatches); the four-state check
passes and fails without reset; the clock report is written at SS and FF
and fails on the unbuilt tree; SLVT is 19.4% of 109,546 cells and the
check fails at a 1% limit; 13 of 13 sliced registers lie in their regions;
utilization is 55.78% and the check fails on the synthesis database;
``check_views`` passes and fails on each of the three broken views.

Before and after
----------------

==========================  =============================  =============================
Figure                      Run 018                        Run 019
==========================  =============================  =============================
Hold at FF, sign-off        -2.7 ps (scan_in[1])           +1.1 ps (scan_in[1])
Hold at FF, flow's timer    +2.75 ps (SDC before SPEF)     -3.80 ps before the ECO,
                                                           +0.03 ps after (SDC after SPEF)
Setup at SS, sign-off       passed (not recorded here)     +29.8 ps
ECO changes                 none                           3 threshold-voltage swaps
Router violations           0                              0
DRC beyond a stock block    6 rules (patches dropped);     none
                            none in drc018b
Verdict                     FAIL (hold, DRC)               SIGNOFF PASS
==========================  =============================  =============================

What is thin or not run
-----------------------

- Hold at FF has 1.1 ps of margin at sign-off, below the 5 ps that the ECO
  aims at for flat chip timing. The delay buffer that would give it did
  not route (section ECO).
- Slew at FF reads 0.318 ns on ``u_chol_tile/_72933_/A3`` against 0.32 ns.
- The sign-off DRC deck ran on 94 of 468 windows.
