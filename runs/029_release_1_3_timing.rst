..
   ------------------------------------------------------------------
   029_release_1_3_timing.rst   Release 1.3, second attempt at the clamp register's setup
   ------------------------------------------------------------------

Run 029: release 1.3, the clamp cone with the carries last
=========================================================

Run 028 made the release 1.3 change in metal alone and missed setup at SS
by 181.6 ps on the clamp register (``u_chol_tile.result_saturated``). This
run is the second of the three attempts that ``signoff/pending`` named. It
starts from the same base (release 1.2 rebuilt in run 028,
``build/rel13flow``), the same patched copy and the same synthesis, and
changes only how the patch is mapped onto the spares and routed. The
findings behind it are the design review's E19 to E25 (section 3.1).

Also this session: CI had failed on the last submitted commit. The flow's
own Makefile names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of
one rule, so under ``make -j3`` it ran synthesis twice at once in one
results folder and the two runs overwrote each other's ``mem.json``
(``JSONDecodeError`` in ``mem_dump.py``). The sub-make of the flow now runs
one job at a time (``Makefile``, ``ORFS``). ``.ci/run`` in a fresh clone at
``30cfdc2`` with an empty HOME: pass in 11 min 24 s.

Cause, read on run 028's database
---------------------------------

``report_checks`` on run 028's change database at SS (functional mode):

- The worst path left ``final_im[39]`` at 0.396 ns and reached the
  imaginary part's rounding carry (``u_chol_tile/_11842_``, the complement
  of the carry into bit 14) at 1.024 ns after ten cells of release 1.2's
  rounding; then five spare levels (NOR2, OAI21, NAND2 with 11.3 fF of
  wire, NOR2, AOI21) to 1.374 ns, against 1.193 ns required.
- On release 1.2 itself the same carry settles at 0.991 ns (fall) and the
  real part's at 0.866 ns; the saturation nets that the first cone used
  (``re_saturated_positive`` 0.914 ns, the imaginary part's negative
  saturation 0.995 ns) are as late as the carries. Only nets of four to six
  register bits (0.53 to 0.58 ns) are early.
- run 028's taps added 32 ps to that carry before the patch's first gate:
  the cone loaded ``final_im[39]``'s output, which starts the carry's own
  path. The other misses came from taps on ``core_reset``'s register output
  (a long wire to the east: +73 ps on its paths, -31.3 ps at a clock gate's
  enable) and on the tile's queue pointer (-13.7 ps at ``cycle_count``).

Changes
-------

- **Cone.** Per part, the clamp is E | (c & HZ) | (~c & N), with c the carry
  into bit 15, E and HZ and N functions of bits 39 to 30 (``eco/eco1_cones.py``
  states them). The last gates are given as cells (``TAILS``): an AO22 on
  each carry and its complement (both nets of release 1.2; the imaginary
  part's true carry through one spare inverter), an OR2 with the
  carry-free terms and a final OR2 into the clamp register. The imaginary
  part's N (an AND of ten bits and the kind) is given as cells too: pairs
  of bits by NOR2 and OR2 of the registers' inverted outputs, then AND2,
  NOR2 and NAND2. The sign bit of the imaginary part enters through one
  spare inverter next to its register, so that the rounding's own path sees
  one input's load. The kind is formed twice. ``scripts/eco_map.py``
  evaluates the written function and the tail, cell by cell, against the
  new netlist on 6,144 patterns, and ``make eco1-tail-probe`` shows that it
  stops on a tail whose real-part select is fed the carry on both terms.
- **Spares by name.** The tail's cells and the clamp register are named
  spares (``SPARES``) in the clusters beside the carries' drivers (c66 and
  c73), the imaginary bits' registers (c82, c83) and between them (c67,
  c74). The clamp register mirrors ``result_value[31]`` (the same stage and
  gated clock as ``result_valid``), whose clock leaf lies at c73.
- **Leaves.** ``scripts/eco_taps.tcl`` writes every net's worst setup
  slack at SS and its driver's place from release 1.2's database
  (108,322 nets). A leaf keeps the first old net of its function while
  that net has at least 100 ps of slack; else it takes the nearest equal
  net to the register's mirror that has, or the one with the most slack.
- **Spare choice.** After the nearest-spare choice, passes of moves lower
  the summed half-perimeter of the patch's nets (``flow/eco1_edit.py``).
- **Rounds.** A router violation left before the last round goes on to the
  round's check, whose markers become keep-outs; six rounds are allowed; a
  stopped stage resumes from a later round with the keep-outs of the rounds
  before it (``ECO1_FIRST_ROUND``), which routes from the same patched DEF
  and keep-out file and so gives the same result.

Trials judged before routing
----------------------------

Each form was judged by ``report_checks`` on the patched database with
placement parasitics (``estimate_parasitics -placement``) at SS. On run
028's routed database this estimate reads -194.4 ps where sign-off read
-181.6 ps.

=====================================================  ==================  ===============
Form                                                   Clamp register      Spares (gates)
=====================================================  ==================  ===============
Carries last, the rest mapped by ABC from register     -145.4 ps           78
bits
With the spare choice refined by wire length           -31.8 ps            78
Imaginary N as cells                                   -14.1 ps (the       80
                                                       carry: 21.9 fF on
                                                       release 1.2's
                                                       inverter)
Sign bit through a spare buffer, kind formed once      +2.3 ps (the kind   81
                                                       NOR2 drives
                                                       27.5 fF)
Kind formed twice, imaginary E as an AO22 select       +104.1 ps           81
The same with run 028's leaves kept where they have    +80.5 ps            79
room
=====================================================  ==================  ===============

In the last two forms the worst clamp path is release 1.2's own carry, and
the worst 25 endpoints of the block are release 1.2's, with the same
estimated slacks as on release 1.2's database.

Routing
-------

The form with the nearest roomy leaf everywhere (192 changed nets) routed
in rounds of 68, 12, 1, 1 and 1 markers on changed nets and stopped in the
sixth round with four router violations left: one leaf it had moved
(``u_mult_array/net6442``) met held M2 wiring at its pin access near
(226.1, 78.1) um in every round from the third, the keep-outs moving the
short or corner-spacing marker by a few tens of nanometres each time. The
stage failed, as it must. The rule was then changed to keep run 028's
leaves where they have room (the last form), which changed 17 leaves.

The last form (``make eco1``, 187 changed nets: 79 spare gates and 8
spare flops from 18 clusters, ``eco/eco1_plan.json``) routed as follows;
rounds 2 to 4 ran resumed from round 2 after the stop described below.

=====  =====================================  ================================
Round  Router (scratch)                       Checker round the changed nets
=====  =====================================  ================================
1      0 violations                           65 markers on changed nets
2      0 violations                           7 markers on changed nets
3      0, 1 against a keep-out only           1 marker on a changed net
4      0 violations                           0 markers on changed nets
=====  =====================================  ================================

``scripts/def_wires.py``: 0 other nets differ. The GDS streamed with no
warning beyond the two expected ones. The edit's half-perimeter of the
patch's nets fell from 3,323.6 um (nearest spares) to 2,959.0 um after four
passes. Chains 5, 8 and 9 come to 1,349, 1,349 and 1,352 flops (spread 5,
as in run 028).

The two stages ran side by side for a while: the router's checker of a
round takes up to 37 GB, and with two checks at once the machine's memory
ran out (the kernel stopped the second one, status 137). The second form
was resumed from its round 2 alone on the machine.

Timing on the routed database
-----------------------------

OpenSTA on the change's routed database and SPEF, SS, functional mode,
``report_checks -slack_max 0``: no endpoint misses. The cycle counter's
path that missed by 13.7 ps in run 028 holds +77.5 ps.

``make eco1-paths`` (``runs/029_eco1_paths.txt``): at SS in the functional
mode the clamp register's D holds +74.23 ps (run 028: -181.57 ps), the
other new registers' D pins from +50.63 ps (``inv_commit_saturated``) up,
and every scan input more than +731 ps; at FF every new path holds at
least +15.45 ps (an SI pin) in the functional mode, against the 5 ps goal.

Sign-off
--------

``signoff run signoff/sie_eco1.toml --record -j 12 -D base=rel13flow``
(run ``sie029``, 09:16 to 09:50 UTC) on this database and GDS, with the
two pending rows of the setup miss taken out::

    PASS  slack        36 of 36 items passed
    PASS  goals        12 of 12 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check passed, equivalence (6 of 6) against the patched synthesis and
frozen (11 of 11) among them. ``signoff/pending`` is removed.

Not run
-------

The ``--release`` run, the own checks
other than ``make eco1-paths`` (``make eco1-checks eco1-check-views``) and the views of this database,
the third attempt (not needed if sign-off confirms the timing), and the
clean-clone ``make signoff`` at a release commit. The clean clone of run
028 rebuilt that run's change, but the session ended while its sign-off
of the change ran.
