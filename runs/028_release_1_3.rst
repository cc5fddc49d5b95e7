..
   ------------------------------------------------------------------
   028_release_1_3.rst   Release 1.3, the saturated-inverse flag in metal
   ------------------------------------------------------------------

Run 028: release 1.3, a change of function in metal alone
=========================================================

Release 1.3 adds trailer flag bit 1, ``inverse_saturated`` (specification,
section 6.8), to release 1.2's base layers by a metal-only change on its
spare cells. The plan is the integration datasheet's section 8.1, and its
review is the design review's section 3.

Release 1.2 rebuilt
-------------------

The machine had been replaced, so release 1.2's final database was built
again from commit ``7de8e2e`` in a fresh clone (``/work/rel13``) with an
empty build folder and an empty HOME: ``make gds THREADS=12`` from 20:23
to 22:32 UTC. The router gave the same counts as run 024, pass for pass
(30,866, 3,820, 2,488, ..., 0), and the flow's ECO the same worst slacks
(+26.37 ps setup, +7.24 ps hold). ``make spare-checks`` on that database
gave the figures of run 024: floorplan check PASS (176 unused spare flops
left out, chain spread 1), scan flush PASS on 12 chains, ``make spares``
PASS with 23.11 um to a cluster centre and 23.33 um to a spare flop.

Patch
-----

``make eco1-map`` synthesized the patched copy (107,868 cells against
107,753) and found 8 added registers and 1 changed one
(``u_egress.pending_flags[1]``). The clamp register's cone, written over
nine rounding nets of release 1.2, matched the new netlist on all 6,144
patterns. The rest of the patch came to 26 gates of the new synthesis,
and ABC mapped all of it onto 57 spare gates::

    registers added: 8, changed: 1, removed: 176   (the 176 are the spare flops)
    written cone of u_chol_tile.result_saturated: 25 leaves, equal to the new
        netlist on 6144 patterns
    patch: 26 gates, 62 leaves (54 old nets, 8 new registers, 0 constants)

An earlier form of the patch, with the clamp cone taken from the new
synthesis as it came, needed 122 spare gates, 40 of them AND2 of which a
cluster holds one; writing the cone over the rounding nets halved it.

Naming trial
------------

``eco/trial_one_register.patch`` adds one register (``coef_flags`` bit 1
as the inverse of bit 0). Its stage took one spare flop
(``spare_c74_flop1``, name kept) and three spare gates, rerouted 16 nets
in two rounds (5 keep-outs after round 1), and left every other net's
wiring as it was. ``signoff run signoff/sie_eco1.toml -D eco=eco1trial
--only frozen,equiv`` (``trial_naming``) gave:

====================  =======================================================
Item                  Result
====================  =======================================================
equiv                 PASS, 6 of 6, no unproved point (``points.txt`` empty)
frozen                PASS, 11 of 11, no ``except``: 0 cells added, removed,
                      resized or moved, 16 nets rerouted
====================  =======================================================

So a taken spare keeps its instance name, and equivalence matches it to the
synthesized register by function.

Edit and routing
----------------

``make eco1 ECO1_BASE=build/rel13flow`` (the rebuilt release 1.2 in the
clone) took 8 spare flops and 57 spare gates from 16 clusters as
``eco/eco1_plan.json`` lists (``runs/028_plan_tables.txt``), and changed
156 nets (``build/eco1/metal_eco_nets.txt``): 65 new ones, 23 tie nets of
the taken clusters, 6 clock leaves, 4 scan enable nets, and 58 other old
nets that gained or lost a pin (the patch's inputs, the predecessors' QN
nets in the chains, the moved successors' nets and the old data net of
``pending_flags[1]``). The rounds then ran as follows.

=====  ==================  =================================  ============================
Round  Router (scratch)    Checker round the changed nets     Keep-outs for the next round
=====  ==================  =================================  ============================
1      0 violations        41 markers on changed nets         41 (33 on M3, 8 on M2)
2      0, 2 against the    3 markers on changed nets          3
       M2 keep-outs only
3      0 violations        0 markers on changed nets          .
=====  ==================  =================================  ============================

Every marker on a changed net was a corner-spacing marker against held
wiring (M3, and M2 near pins). Two tries of round 2 failed and changed the
method before the third:

- With the keep-out grown by 36 nm on M2 as on M3, round 2's router stayed
  at 5 violations for 20 iterations: shorts and end-of-line markers
  against the M2 obstructions, which covered the pin access of the changed
  nets. An M2 marker now keeps out its own box only.
- With that, the router stopped at 2 end-of-line markers against one M2
  keep-out (``u_chol_tile/_09964_`` at 234.24, 37.40 um) after 24
  iterations. The keep-out is not in the result, so a violation whose only
  other source is a keep-out is listed and left to the round's check, and
  the scratch route stops after 24 iterations.

``scripts/def_wires.py``: 0 other nets differ. The GDS streamed with no
warning beyond the two expected ones.

The edit with a plan whose clock leaf for ``saturated_flag[0]`` was
changed stops with ``FAIL the spares, clocks, scan enables or chain places
differ from the plan`` (``make eco1-plan-probe``); with the committed plan
it passes.

Sign-off of the change
----------------------

``signoff run signoff/sie_eco1.toml --record -D base=rel13flow`` (run
``sie028``, ``-j 8``, 29 min) on the change's final database and GDS::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.18157 ns (at least 0), u_chol_tile/final_im[39]$_DFFE_PP_/QN
            to spare_c51_flop0/D; 22 of 30940 endpoints miss, by 0.3592 ns in all
    FAIL  goals        11 of 12 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sie_eco1 (not signed off): 28 passed; failed: slack, goals

Every other check passed: lock, size, design, bench (16 of 16), coverage,
mutants, gatesim (24 of 24), structure, equiv, rtl, crossings, frozen (11
of 11, 156 nets rerouted, no cell added, removed, resized or moved), grid,
placement, macros, routing (6 of 6), LVS, DRC (on its 94 windows), IR,
power, electrical, parasitics, corners, clocks, sdc, constrained and
exceptions. The fault patch that drops the flag's write failed the bench.
The record rows of ``sie_eco1`` hold these figures, the failing setup
slack among them.

The worst path leaves ``u_chol_tile/final_im[39]`` at 0.396 ns, reaches the
rounding's +1 carry (the tapped net) at 1.024 ns after ten cells of
release 1.2's logic, and then crosses five spare gates (NOR2, OAI21, NAND2
with 11.3 fF of wire, NOR2, AOI21) to the clamp register at 1.374 ns,
against 1.193 ns required. The carry is the latest net of the rounding, and
the cone puts the most levels after it. The other misses (down to -31.3 ps)
are old paths through nets that gained the patch's loads: ``core_reset``
into a clock gate's enable and the tile's queue pointer into its cycle
counters. The pending list (``signoff/pending``) holds the miss; the next
attempts are a cone that selects on the carry at its last gate, with the
clamp cone's spares chosen by wire length and a spare buffer on each tapped
rounding net, and then a patch that registers the clamp a stage later.
Neither was run in this session.

Against release 1.2
-------------------

=========================  ====================  ====================
Figure                     Release 1.2 (sie024)  Change (sie028)
=========================  ====================  ====================
Spares taken               0                     8 flops, 57 gates
Nets rerouted              .                     156
Wire length                655,721 um            658,154 um
Setup, SS, functional      +26.37 ps             -181.57 ps
Setup, SS, shift           +493.1 ps             +491.8 ps
Hold, FF / TT / SS         +7.24 / +15.1 / +23.4  +7.24 / +15.1 / +23.4
Worst slew (slew margin)   0.2509 ns             0.2636 ns
Clock sinks (scan flops)   14,908                14,916
Longest chain              1,348                 1,352
Power, TT (estimate)       95.53 mW              95.56 mW
=========================  ====================  ====================

Own checks
----------

``make eco1-checks eco1-check-views`` on the change's database: scan flush
PASS through all 12 chains; lockstep PASS against the patched RTL (12
runs, 378,345 clk_core and 168,159 clk_fabric cycles); floorplan check PASS
with the change's spread bound of 5; slices 13 of 13; slew margin 0.2636 ns
at SS; ``make spares`` PASS with 65 spares taken and eleven kinds now beyond
25 um in the east (integration datasheet, section 8.2); the plan probe
failed as it must. Three items failed at first and were fixed in the
scripts: the lockstep run names held the case folder's slashes, the used
spare scan probe expected one taken spare where the change already has
eight, and ``check-views`` asked for parasitics on two drivers whose nets
lost every load (``spare_c73_tiehi`` and ``u_egress/_4687_``). After the
fixes, ``make eco1-check-views eco1-spares`` passed: the views of the
change read back (Liberty within 0.591 ps at SS) and each of the three
broken views failed, and ``make used-spare-probes`` on the change's
database passed the rightly taken probe flop and failed the four wrong
ones in the floorplan check, scan trace, ``make spares`` and the views'
check, as on release 1.2. ``make eco1-paths`` first stopped with a
segmentation fault in ``find_timing_paths`` and now reads
``report_checks``.

A plain run after the pending rows were written (``sie028b``, ``-j 6``,
31 min) compared the record and gave ``SIGNOFF OPEN sie_eco1 (not signed
off): 29 passed; open: slack, goals``, with record 17 of 17.

Paths of the new registers
--------------------------

``make eco1-paths`` (``runs/028_eco1_paths.txt``) reads, for each new
register's D and SI pins, the worst path that ends there and the worst that
starts from its clock, one corner a session. At SS in functional mode the
D pins hold from +78.2 ps (``inv_commit_saturated``) to +562.5 ps, except
the clamp register's -181.57 ps; the scan paths hold more than +736 ps. At
FF every new path holds at least +15.20 ps (the SI of
``saturated_flag[1]``, whose predecessor shares its clock leaf), in both
modes, against the 5 ps goal, so no hold repair was needed. In shift mode
the clamp register, on the tile's gated clock, has no constrained path,
like the other registers of that clock.

Continuous integration
----------------------

``.ci/run`` in a fresh clone at ``d79b538`` with an empty HOME, which now
also copies and patches the sources and runs the change's lock, design,
bench, coverage and mutants beside the base's: pass, from 00:53 to 01:05
UTC (about 12 min). Later commits change the documents, the change's own
checks and ``scripts/eco1_paths.tcl``, none of which CI runs.

Clean clone
-----------

The clone that built release 1.2 (``/work/rel13``, empty HOME) was
fast-forwarded to ``9e6b138``, in which no stage input of the base
changed, and ran ``make -j3 signoff THREADS=4 SIGNOFF_THREADS=5`` from
01:44 UTC. Its base part gave ``SIGNOFF PASS sie: 29 passed`` (lock and
record included), scan flush, lockstep (279,766 and 124,342 cycles, and
43,407 mismatches on the corrupted netlist), ``check-views`` and the other
own checks, each failing on its broken input. It rebuilt the change from
the committed files: the same mapped patch and the same 156 changed nets,
byte for byte and name for name, the plan checked, and the same rounds (41,
3 and 0 markers on changed nets) with 0 other nets differing. Its sign-off
of the change had not ended when this record was written.

Not run
-------

The ``--release`` run of ``signoff/sie_eco1.toml``, and a second and third
attempt at the setup miss.
The naming trial's stage ran with the stage scripts before the M2 keep-out
and keep-out-violation changes, which it did not need (five M3 markers,
cleared in its second round).
