..
   ------------------------------------------------------------------
   028_release_1_3.rst   Release 1.3, the saturated-inverse flag in metal
   ------------------------------------------------------------------

Run 028: release 1.3, a change of function in metal alone
=========================================================

Release 1.3 adds trailer flag bit 1, ``inverse_saturated`` (specification,
section 6.8), to release 1.2's base layers by a metal-only change on its
spare cells. The plan is given in the last section of this record, and its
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
25 um in the east; the plan probe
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

Plan of the change
------------------

The plan of the first form follows as the integration datasheet gave it for
release 1.3. Run 029 changed the clamp register's cone, the spares taken
and the chain places (runs/029_release_1_3_timing.rst).

Release 1.3 is release 1.2's base layers with one change of function made
in metal alone: trailer flag bit 1, ``inverse_saturated`` (interface,
section 3.2; specification, section 6.8). The RTL change is the patch
``eco/eco1.patch``, which ``make`` applies to a copy of release 1.2's
sources in ``build/eco1/src``. It adds a clamp register beside the tile's
result stage, one flag for each ping-pong half beside the pivot floor's,
the flag at the inverse commit, one flag for each region of the multiply
array, the current subband's flag and ``coef_flags`` bit 1. The egress
already registers all 16 bits of ``coef_flags``, so its bit 1 register now
takes a live input where release 1.2 tied it low.

**Patch.** The patched copy is synthesized with the flow's own settings
(``make eco1-synth``). ``scripts/eco_map.py`` simulates that netlist and
release 1.2's final netlist bit-parallel with the same random values on
matching registers, ports and SRAM outputs (6,144 patterns, half of them
drawn with strong bias, so that wide AND and OR terms toggle), and takes
every net of the new netlist whose signature equals an old net's, or its
complement, from the old netlist. A net that toggles in fewer than 24
patterns is never taken so. What is left of each register's cone is the
patch. The clamp register's cone is written by hand in ``eco/eco1_cones.py``
over nine nets of release 1.2's write-back rounding (the positive
saturation and the +1 carries of both parts, their high-ones terms and two
partial ORs), each found by its function, and the tool fails unless the
written cone equals the new netlist's next state. The patch is then mapped
by ABC onto the spare gate kinds alone. The changed registers and their
cones are given in the following table.

================================  =============  =====  ======  ================================
Register                          New spare      Gates  Inputs  Clock (as its mirror)
================================  =============  =====  ======  ================================
u_chol_tile.result_saturated      flop           22     25      tile_clk, beside result_valid
u_chol_tile.saturated_flag[0]     flop           5      6       clk_core, beside floor_flag[0]
u_chol_tile.saturated_flag[1]     flop           9      10      clk_core, beside floor_flag[1]
u_chol_tile.inv_commit_saturated  flop           5      8       clk_core, beside inv_commit_floor
u_mult_array.region_saturated[0]  flop           4      5       clk_core, beside region_floor[0]
u_mult_array.region_saturated[1]  flop           3      3       clk_core, beside region_floor[1]
u_mult_array.current_saturated    flop           5      5       clk_core, beside current_floor
u_mult_array.coef_flags[1]        flop           3      5       clk_core, beside coef_flags[0]
u_egress.pending_flags[1]         (release 1.2)  2      3       unchanged
================================  =============  =====  ======  ================================

The 57 gates (one inverter is shared) are 10 INVx1, 10 NOR2, 9 AND2, 8
OAI21, 7 AOI21, 6 OR2, 5 NAND2 and 2 AO22. With the eight flops they take
65 spares from 16 clusters (c40, c44, c45, c51, c57 to c59, c66, c67, c72
to c74 and c81 to c84, all in the east half). ``flow/eco1_edit.py`` puts
each new register on the unused spare flop nearest its mirror register
(6.1 to 17.5 um away) and each gate on the nearest unused spare of its kind
to the centre of what it joins. INVx2 and BUFx3 may stand in for INVx1 and
BUFx2. The longest gate spans 112.7 um to the farthest pin that it joins,
and the median 36.7 um.

**Registers.** Each new register takes its mirror's clock leaf net and scan
enable net, so it lies in the same clock branch (tile_clk behind the
result stage's gate for ``result_saturated``, clk_core's register tree for
the rest) and adds one sink to a leaf (six leaves, 8 to 18 sinks after). Its reset is logic
of its cone from the domain's registered reset, as in the RTL, and its
enable likewise. The tile's flag is set at the half that the result
itself carries, qualified by the result's valid, because ``sel`` moves to
the next subband while the last inverse results are in the pipeline. A new
register joins a chain right after a flop of its own clock leaf, so that
the shift path between them has no skew: the shortest chain that a flop of
the leaf is on, then the place that adds the least wire, and never after
the last flop of a chain. That flop's QN net gains the new SI pin, and its
former successor (an SI pin, or the hold buffer in front of it) moves to
the new register's QN. Each added flop adds one inversion to its chain.
The chains gain flops as in the following table, where the other chains
are unchanged.

=====  ===========  =====  ===========  ==============
Chain  Release 1.2  Added  Release 1.3  Inverts (1.3)
=====  ===========  =====  ===========  ==============
5      1,347        2      1,349        yes
6      1,347        1      1,348        no
8      1,347        1      1,348        no
9      1,348        4      1,352        no
=====  ===========  =====  ===========  ==============

The plan does not rebalance the chains. The chains are strips by x, so
every flop of a new register's clock leaf lies on that strip's chain, and
four of the new registers lie in the multiply array's strip (chain 9). A
predecessor on another chain would sit on another leaf, with a skewed
shift path that needs hold repair, and moving one flop across each strip
boundary would change two scan nets at each of up to nine boundaries. The
bound of the floorplan check for the change's database is therefore a
spread of 5 flops in place of 1, and a full load takes 1,352 shift cycles
in place of 1,348 (0.3% more). Every changed scan net is a changed net of
the stage.

**Plan as a file.** The spares, clock nets, scan enable nets and chain
places taken are committed in ``eco/eco1_plan.json``. The edit fails when
the netlist would take any other spare, clock, scan enable or chain place,
or when a taken spare is not unused in the start (inputs on its cluster's
tie nets, outputs open). It lifts ``dont_touch`` only while a pin changes.

**Names.** A taken spare keeps its instance name (``spare_c<NN>_flop<k>``),
so that ``[frozen]`` with ``base_layers`` finds every cell of release 1.2
in its place, and its output net is named ``eco1_`` and the register's
name. Sign-off's equivalence matches registers by instance or output net
and handles renamed registers. A one-register trial
(``eco/trial_one_register.patch``: ``coef_flags`` bit 1 as the inverse of
bit 0) takes one spare flop in the same way and is judged by
``--only frozen,equiv`` against the synthesis of that trial patch
(the table of items above gives the result). Were the spare's name to fail equivalence,
the instance would take the register's name instead, and ``[frozen]
except`` would name only the spares taken.

**Checks.** The checks that read the change's database tell an unused
spare by its state (inputs on its cluster's tie nets, outputs open, clock
tied) and hold a used one like any other register or gate: the floorplan
check, the scan flush, ``make spares`` and the views' check. ``make spares``
lists the spares taken and the reach of the unused spares of each kind, and
names every kind whose reach now exceeds 25 um. The base's flow scripts
(scan stitch, set-up check, placement) are not changed, since any change
there rebuilds release 1.2's placement.

**Timing.** ``make eco1-paths`` reports, for each new register, the worst
setup path at SS and hold path at FF in both modes that ends on its D and
SI pins and that starts from its clock, in sessions of one corner. The
goals are release 1.1's: hold at least +5 ps at every corner in both modes,
setup at SS at least +20 ps, worst slew at most 0.304 ns. A hold miss is
mended with spare buffers or inverter pairs only, by a second edit on the
same plan.

**Routing.** The stage routes only the changed nets by the rounds of run
026, signals on M2 to M7 and clocks on M4 to M7. A router violation left
before the last round goes on to that round's check, whose markers become
keep-outs (run 029); the stage fails on a violation or marker left after
the sixth round, or on a rerouted net that the edit did not list. The changed nets are the old nets
that gain or lose a pin, the tie nets of the clusters whose spares were
taken, the clock leaf and scan enable nets of the new registers, the scan
nets of the chain places and the new nets.
