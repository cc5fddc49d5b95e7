..
   ------------------------------------------------------------------
   031_release_1_5.rst   Held beat across a core reset, new layout
   ------------------------------------------------------------------

Run 031: release 1.5, a beat held across a core reset
=====================================================

Cause
-----

After a core reset during which the egress port held a beat, no packet left
again and the block stalled. Since release 1.4 the pointer that the core
synchronizes (``read_pointer``) counts words transferred at the port. The
core reset's handshake clears that pointer and the write pointer, but not
the output register, so the beat loaded into ``eg_data`` before the reset
is still offered, as interface section 4.3 requires. When the port took it
after the clear had ended, ``word_sent`` counted it, and the read pointer
ended one ahead of the words written since the clear. The core then saw 15
words in use once the port had taken every new word, so ``fifo_drained``
and ``space`` never held again. No status or header was written, no COEF
word was read or freed, and the multiply array, the tile and the ingress
stalled behind it (``in_ready`` low for good). Release 1.2's egress counted
words at the load and did not fail this way.

Mend
----

The RTL change is in ``rtl/sie_egress.sv`` alone (commit ``e9a945f``). A
register ``out_stale`` on clk_fabric marks the word in the output register
as loaded before the last clear. It is set by the registered fabric reset
and by ``sent_clear``, and cleared by the next load of a word or of the
abort beat, and ``word_sent`` leaves such a transfer out. No load takes
place while either clear is asserted, so every word loaded afterwards
counts. The same register covers the other ways in which a word loaded
before a clear can leave after it:

- A core reset alone, the case above.
- A core reset and then a fabric reset: the raw fabric reset clears
  ``eg_valid`` at the edge that samples it, so the stale beat can only be
  taken at that edge. That transfer is now not counted, so a packet formed
  after the core reset and not yet sent is still sent again whole after the
  cut (interface section 4.2).
- A fabric reset first: ``eg_valid`` is already low and the load is held
  until the handshake ends, so nothing stale is offered.

Tests
-----

Four cases were appended to the bench run ``reset_core`` (``+held=NAME``
runs one). In each, eg_ready goes low as the chosen beat is offered, the
core is reset 10 fabric cycles later while the ingress goes on at full
rate, and eg_ready stays low well past the handshake's bound of 13 fabric
cycles before it rises for good. The held beat must leave, the abort beat
must follow within 3 fabric cycles, and the next pair formed after the
reset must be complete within 12,000 fabric cycles.

=========  ===========================  ============  ========================
Case       Beat held at the port        Reset cycles  eg_ready low after reset
=========  ===========================  ============  ========================
header     Header                       2             60 fabric cycles
first      First coefficient beat       3             80
body       Coefficient beat 64          4             100
trailer    Trailer                      1             300
=========  ===========================  ============  ========================

On the egress of ``757d48d`` (release 1.4) every case fails, for example::

    header held through a core reset: packet 17 (subband f2b) formed after the reset
    not complete 12000 clk_fabric cycles after eg_ready rose: 2227 input beats taken,
    in_ready 0, 3 headers, 0 packets complete

On the mended egress all four pass, as do the eleven other runs and the
fabric-reset cases. A one-lane copy of the bench (``sie
#(.ACC_LANES(1))``, compiled by hand with Verilator) gave the same
results, fail before and pass after. The fault ``count_stale`` in
``signoff/sie.toml`` (the count without ``out_stale``) fails ``reset_core``
at the header case, and ``count_at_load`` was rewritten on the new line.
``signoff run signoff/sie.toml --only
lock,design,bench,coverage,mutants,faults`` (``function031``): bench 16 of
16, coverage 3 of 3, mutants 2 of 2 (the three survivors of earlier draws),
faults 4 of 4. Throughput is unchanged at 2,352 cycles a subband and 4,534
tile cycles a pass.

Layout
------

The RTL of commit ``e9a945f`` was built from an empty build folder with
``make gds THREADS=12`` (23:01 to 01:20 UTC): synthesis and floorplan 4
minutes, global placement and repair 28, clock trees 11, global routing
with its repair 20, the router 1 h 4 min, ECO, final database and GDS 7.
Synthesis gave 108,651 cells (release 1.4: 108,558), with one register
more (``out_stale``).

The global-route hold margin of the chain heads, 21 ps, now also applies to
the registers that ``rst_core_n`` and ``rst_fabric_n`` reach directly
(commit ``b90501b``), because routing took 9.6 ps of the 12 ps margin of
``rst_core_n`` to ``core_reset`` in run 030::

    hold margins: 12 ps, 21 ps at 12 chain heads and 4 reset registers, 31 ps at 7 SRAMs

Global routing had no overflow (856,582 um). Its repair left setup at
+31.21 ps and hold at +11.72 ps with 676 hold buffers (run 030: +0.63 ps
and 547). The router, on 14 threads, reached zero violations at its eighth
pass at a peak of 38.0 GB::

    [INFO DRT-0199]   Number of violations = 29903.
    [INFO DRT-0199]   Number of violations = 3926.
    [INFO DRT-0199]   Number of violations = 2713.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The ECO read setup +28.57 ps and hold -0.72 ps, swapped two cells to RVT
for hold and left the path from ``scan_in[6]`` to its chain head
``u_chol_tile/partial_re[56]`` at +5.72 ps, where it found no cell to slow
(``hold12273`` and ``input9248``, both BUFx2 at RVT already).

Sign-off of the flow's database and a metal-only change
-------------------------------------------------------

``signoff run signoff/sie.toml --record`` on ``build/flow``
(``sie031flow``) passed every check but the goals: hold at FF was +4.44 ps
on that path, 1.28 ps below the flow's own timer and under the 5 ps goal
of release 1.1. Hold at TT and SS was +13.97 and +19.44 ps, setup at SS
+28.57 ps. The path from ``rst_core_n`` no longer binds.

``make release`` therefore puts ``spare_c29_inv1`` and ``spare_c29_inv2``,
8.5 um away, in series on net ``net12272`` (``hold12273/Y`` to
``input9248/A``, 226.2 ps of setup slack at SS), by the metal-only stage of
release 1.2. Two rounds routed the four changed nets, and no other net's
wiring changed::

    metal_eco_check: round 1, 6 markers in the window, 3 on changed nets
    metal_eco_check: round 2, 3 markers in the window, 0 on changed nets
    def_wires: changed nets with new wiring: net12272 net12272_eco_inverted net12272_eco_restored spare_c29_lo
    def_wires: 0 other nets differ

The three markers left in the window lie on held wiring only, where the
stage does not count them, and sign-off's routing check on the result
reports no violation. The release stage of release 1.4 (``spare_c21`` on
net ``_000_``) runs at commit ``757d48d``.

Sign-off, views and own checks
------------------------------

On ``build/release`` (``-D flow=release``):

==========================  ===========================================================
Run                         Result
==========================  ===========================================================
``sie031`` (``--record``)   SIGNOFF PASS, 29 passed, goals 11 of 11, record written
``sie031r`` (``--release``) SIGNOFF PASS, 30 passed, with the record compared (17 of 17)
``make checks``             Scan flush PASS (eight chains of 1,348 and three of 1,349 on
                            clk_core, 99 on clk_fabric; chain 6 passes the two spare
                            inverters ahead of its head), lockstep PASS (501,834
                            clk_core and 223,050 clk_fabric cycles), slices 13 of 13,
                            SLVT 18.5%, utilization 56.66%, four-state PASS, slew
                            margin 0.2538 ns, spares PASS (2 taken, largest distance
                            23.11 um); each fails on its broken input
``make check-views``        PASS, Liberty within 1.063 ps at SS, 1.018 ps at TT and
                            1.014 ps at FF; the three broken views fail
==========================  ===========================================================

The table compares release 1.5 with release 1.4 (run 030, ``sie030``).

==============================  ====================  ====================
Figure                          Release 1.4           Release 1.5
==============================  ====================  ====================
Synthesized cells               108,558               108,651
Registers                       14,929                14,930
Setup at SS (sign-off)          +30.07 ps             +28.57 ps
Hold at FF / TT / SS            +6.59 / +12.83 /      +6.53 / +13.97 /
                                +14.50 ps             +19.44 ps
Hold buffers at global route    547                   676
Worst slew                      0.2716 ns (SS)        0.2538 ns (SS)
Wire                            656,404 um            662,730 um
Power at TT (estimate)          95.71 mW              95.68 mW
IR drop VDD / VSS               1.10% / 1.34%         1.10% / 1.35%
Cell area                       15,707 um2            15,714 um2
==============================  ====================  ====================

Not run: a clean-clone ``make signoff`` at the release commit, a
measurement of the global-route hold margins on this routing (the chain
head of ``scan_in[6]`` kept less than its 21 ps margin), and further DRC
seeds. The ECO's timer read the binding hold path 1.28 ps better than
sign-off, so the ECO's 6 ps aim did not reach the 5 ps goal there.

