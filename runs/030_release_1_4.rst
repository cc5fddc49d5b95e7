..
   ------------------------------------------------------------------
   030_release_1_4.rst   Fabric-reset mend and a new layout
   ------------------------------------------------------------------

Run 030: release 1.4, the fabric-reset mend in a new layout
===========================================================

Cause
-----

A fabric reset during ordinary egress back-pressure dropped the next
subband's coefficient packet, and status events, although no beat of them
had reached the port. The core's copy of the FIFO read pointer advanced when
the fabric side loaded a word into the ``eg_data`` register, not when the
word was transferred. With C_A's trailer waiting at the port, the core saw
the FIFO drained and started C_B (or wrote a waiting status packet). The
cut then cleared the FIFO, returned the packet former to idle and released
C_B's coefficient words. The same happened when the trailer was taken one to
three fabric cycles before the reset edge, because the core started C_B in
the cycles before the cut reached it through the synchronizers.

Mend
----

The RTL change is in ``rtl/sie_egress.sv`` alone (commit ``57ff181``):

- The pointer that the core synchronizes (``read_pointer``) counts words
  transferred at the port. A separate ``load_pointer`` reads the FIFO into
  the output register. A packet therefore starts only once every beat of
  the previous one has left, and the FIFO holds at most one packet at a
  cut.
- The core keeps the write position of the packet it started last
  (``packet_start``) and a flag that no beat of it has been transferred
  (``packet_unsent``). In the first cycle of a cut, a packet with the flag
  set is made pending again: a coefficient packet by ``pending_valid``, a
  status packet by ``status_waiting`` with its own tag and mask read back
  from its FIFO word and merged with the events that have waited behind it.
- ``coef_freed`` counts a packet's words only once a beat of it has been
  transferred, so the words of a packet that may be sent again are kept.
- The transferred count is cleared one fabric cycle after the reset
  request rises, not with the registered reset. The core sees the request
  at least a fabric cycle before the clear (clk_fabric is slower than
  clk_core), so the count that it compares includes a transfer at the edge
  that sampled the reset.

The inverse_saturated flag of release 1.3 (commit ``1017ee6``, the patch
``eco/eco1.patch`` applied to the sources) is in the same RTL, so the new
layout carries it without a metal change.

Tests
-----

Seven cases were added to the bench run ``reset_fabric`` (``+test=fabric_cut``
runs them alone). The sign-off allows twelve bench runs, which the design
file already has. Each runs the ``reset`` case at full rate with one-cycle
fabric resets:

=========  =========================================  ===============================================
Case       Trailer of C_A                             Checked after the abort
=========  =========================================  ===============================================
held       Held at the port 40 cycles, never taken    C_B complete within 3,000 fabric cycles
edge       Taken at the edge that samples the reset   C_B complete
status     Held, unknown beat after C_A's 10th beat   Status packet with bit 0 and that beat's tag
early1-3   Taken 1, 2 or 3 cycles before the edge     C_B complete and the event reported once
early6     Taken 6 cycles before the edge             C_B complete and the event reported once
=========  =========================================  ===============================================

On the egress of ``610c865`` every case fails, for example::

    [12536.373 ns] packet 1 header: expected 10000f2b00f10000 last 0, got 1000026a00f10000 last 0
    [14452.373 ns] status event behind a held trailer: unknown_beat of tag 9c000000 not reported 3000 clk_fabric cycles after the reset

On the mended egress all seven pass, with the eleven other runs. A copy
of the bench with the block built for ACC_LANES = 1 (``sie
#(.ACC_LANES(1))``, compiled by hand with Verilator) passed all seven cases
on the mended egress (14 packets complete, 2 cut, 8 aborts) and failed on
the old one at the first case (``packet 1 header: expected 10000f2b00f10000,
got 1000026a00f10000``). Two faults
in ``signoff/sie.toml`` keep the tests honest: ``count_at_load`` (the old
read pointer) and ``no_resend`` (a packet of which no beat left is dropped)
each fail ``reset_fabric``.

``signoff run signoff/sie.toml --only lock,design,bench,coverage,mutants,faults``
(``function030``): bench 16 of 16, coverage 99.81% of lines and 99.24% of
branches, mutants 28 of 30 and 19 of 20 (the three survivors of earlier
draws, doc/verification.rst section 2), faults 3 of 3. Throughput is
unchanged at 2,352 cycles a subband and 4,534 tile cycles a pass.

Layout
------

The RTL of commit ``57ff181`` was built from an empty build folder on a new
machine with ``make gds THREADS=12`` (18:36 to 20:52 UTC). Synthesis gave
108,565 cells (release 1.2: 107,753). Global routing had no overflow
(850,048 um), and its repair left setup at +0.63 ps and hold at +12.00 ps
with 547 hold buffers. The worst setup paths run from the tile's
``operand_square`` register through its buffer tree to ``product2``: the
repair reached +40.66 ps, and the hold buffers and legalization that follow
it took 40 ps back. The router, on 14 threads, reached zero violations at
its fifth pass in 1 h 0 min at a peak of 38.3 GB::

    [INFO DRT-0199]   Number of violations = 30642.
    [INFO DRT-0199]   Number of violations = 3928.
    [INFO DRT-0199]   Number of violations = 2602.
    [INFO DRT-0199]   Number of violations = 109.
    [INFO DRT-0199]   Number of violations = 0.

Wire 656,387 um and 1,145,883 vias (release 1.2: 655,721 um and 1,139,952).

ECO on the routed database
--------------------------

The ECO read setup +1.60 ps and hold -0.07 ps. Its setup repair, raised to
25 ps to hold release 1.1's 20 ps goal, first called repair_timing, which
stopped with a segmentation fault in the global router's callback at its
first swap (``grt::GlobalRouter::addDirtyNet``). The swaps are now made by
the stage itself (``flow/eco.tcl``): four cells on the squaring paths took a
faster threshold voltage, and setup rose to +30.07 ps::

    eco: u_chol_tile/place8105 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    eco: u_chol_tile/place8100 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
    eco: u_chol_tile/place5704 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    eco: u_chol_tile/_64485_ OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L

Four flops took RVT for hold. The path from ``rst_core_n`` to
``core_reset`` (port, ``wire552`` BUFx16f and ``_880_`` INVx1, both RVT
already) had no cell to slow and kept +2.45 ps at FF, under the 5 ps goal.
Its global-route margin was 12 ps, and routing took 9.6 ps of it.

Hold on rst_core_n by a metal-only change
-----------------------------------------

``make release`` takes the final database through the metal-only stage of
release 1.2 (``make metal-eco``) with the inverters ``spare_c21_inv1`` and
``spare_c21_inv2`` of the cluster 7.8 um away in series on net ``_000_``
(``_880_/Y`` to ``core_reset/D``, 248.4 ps of setup slack at SS). Three
rounds routed the four changed nets, and no other net's wiring changed::

    metal_eco_check: round 1, 1 markers in the window, 1 on changed nets
    metal_eco_check: round 2, 1 markers in the window, 1 on changed nets
    metal_eco_check: round 3, 0 markers in the window, 0 on changed nets
    def_wires: changed nets with new wiring: _000_ _000__eco_inverted _000__eco_restored spare_c21_lo
    def_wires: 0 other nets differ

The flow's final report on the result (``flow/final_report.tcl``): setup
+30.07 ps at SS, hold +6.59 ps at FF (``u_normalizer/word[48]/SI``).

Sign-off, views and own checks
------------------------------

On ``build/release`` (``-D flow=release``):

==========================  ===========================================================
Run                         Result
==========================  ===========================================================
``sie030`` (``--record``)   SIGNOFF PASS, 29 passed, goals 11 of 11, record written
``sie030r`` (``--release``) SIGNOFF PASS, 30 passed, record 17 of 17
``make checks``             Scan flush PASS (eight chains of 1,348 and three of 1,349 on
                            clk_core, 98 on clk_fabric), lockstep PASS (412,496 clk_core
                            and 183,339 clk_fabric cycles), slices 13 of 13, SLVT 18.8%,
                            utilization 56.65%, four-state PASS, slew margin 0.2716 ns,
                            spares PASS (2 taken, largest distance 21.87 um); each
                            fails on its broken input
``make check-views``        PASS, Liberty within 0.845 ps at SS, 0.821 ps at TT and
                            0.842 ps at FF; the three broken views fail
==========================  ===========================================================

The table compares release 1.4 with release 1.2 (run 024, ``sie024``).

==============================  ====================  ====================
Figure                          Release 1.2           Release 1.4
==============================  ====================  ====================
Synthesized cells               107,753               108,558
Registers                       14,908                14,929
Setup at SS (sign-off)          +26.37 ps             +30.07 ps
Hold at FF / TT / SS            +7.24 / +15.1 /       +6.59 / +12.83 /
                                +23.4 ps              +14.50 ps
Worst slew                      0.2509 ns (SS)        0.2716 ns (SS)
Wire                            655,721 um            656,404 um
Power at TT (estimate)          95.53 mW              95.71 mW
IR drop VDD / VSS               1.10% / 1.24%         1.10% / 1.34%
Cell area                       15,587 um2            15,707 um2
==============================  ====================  ====================

Not run: a clean-clone ``make signoff`` at the release commit, a
measurement of the global-route hold margins on this routing, the
one-lane build's other bench runs, and further DRC seeds.
