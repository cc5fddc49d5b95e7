..
   ------------------------------------------------------------------
   design_review.rst   Review findings of the plan and their cover
   ------------------------------------------------------------------

==========================================
Heerlen-SIE design review
==========================================

The plan was reviewed against the statement of work before any design work,
by reviewers who had no part in it and who worked concrete cases through it.
A second reading of the plan and the statement of work added the cases S1 to
S5. Each finding below gave a failing case, and the plan was fixed before
RTL. The last column names the bench run (``+test=NAME``) or flow run that
covers the finding. The state of each cover is given in the README's
results table.

1. Findings
===========

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With 12 vectors and 16 transmit ports R has rank 12, so R^-1 reaches
       the inverse of the load and 16-bit formats sized like R saturate,
       while a model that saturates alike stays bit-exact.
     - Serious
     - W carries s integer bits and R^-1 carries 2s, with s from the load.
       The model's accuracy run showed that a load of 32 still gives 40%
       error in C, so the minimum is 256 and smaller values are refused
       (specification 6.4 and 6.10, interface 2.3).
     - ``loads``, model ``--report``
   * - R2
     - A pivot of rows 12 to 15 at a small load rounds to zero or below,
       where the seed table has no entry.
     - Serious
     - Pivots at or below the floor, the load itself, are replaced by it
       and flagged in the trailer (specification 6.6).
     - ``singular``
   * - R3
     - A full-scale diagonal entry plus the load saturates in 16 bits, so
       row 0 gets a smaller load.
     - Minor
     - The load is added in the tile's 40-bit accumulator.
     - ``fullscale``
   * - R4
     - A load changed during a solve reaches some rows of one subband and
       not others.
     - Serious
     - The load is captured with beat 0 of the subband's first vector and
       travels with it (see also S5).
     - ``config``
   * - R5
     - Coefficients of the next subband overwrite unread coefficients while
       eg_ready is low.
     - Serious
     - COEF words, the P_B region and the R^-1 regions are released by their
       readers, and the stall reaches in_ready.
     - ``backpressure``
   * - R6
     - A reset of one domain alone leaves stale FIFO words and an open
       packet.
     - Serious
     - Reset handshake with acknowledge, FIFO emptied inside it, abort beat
       after every reset (interface 4).
     - ``reset_core``, ``reset_fabric``
   * - R7
     - in_ready from logic misses its budget in the first reset cycle and a
       beat is taken while the skid flops reset.
     - Serious
     - Logic is reset by the registered input, in_ready is cleared by the
       raw input, and a beat taken at the first reset edge is discarded.
     - ``reset_core``
   * - R8
     - Utilization of cells over core less macros leaves no room for halos.
     - Serious
     - Utilization counts all instance area, macros included, over core
       area.
     - Floorplan run, ``scripts/check_floorplan.tcl``
   * - R9
     - Seven macros in one north row are wider than the die.
     - Serious
     - COEF moves to the east edge below INVERSE.
     - Floorplan run and picture
   * - R10
     - Tile stalls let a pass overrun 4,704 cycles.
     - Serious
     - Two real terms a cycle on sums of squares, interleaved rows, P_B copy
       in free FACTOR cycles, stalls counted in ``model/tile_schedule.py``.
     - ``workload`` figures
   * - R11
     - The in_ready budget seemed used up by clock insertion.
     - None
     - Budgets count from the mean clock arrival. No change.
     - Sign-off timing, port skew
   * - R12
     - INVERSE's pins faced the tile, far from the multiply lanes.
     - Minor
     - INVERSE is turned with its pins toward the lanes.
     - Placed timing of the broadcast path
   * - R13
     - ``|-2048 - j2048|^2 = 2^23`` wraps a 24-bit product.
     - Minor
     - Products are 25 bits.
     - ``fullscale``
   * - S1
     - Two lanes, odd read-modify-write latency, and a vector that starts an
       odd number of cycles after the previous one: a read and a write meet
       on one statistics memory.
     - Serious
     - A vector starts only an even number of cycles after the previous
       start (a multiple of four with one lane).
     - ``gaps``
   * - S2
     - After a core reset in mid-stream the block cannot find the next
       subband or its index.
     - Serious
     - The subband index travels in the tag and goes to the header. After
       reset, vectors are dropped until a first vector.
     - ``reset_core``
   * - S3
     - A fabric reset drops the beat with eg_last of a packet that the core
       side has finished, and no side knows that it was cut.
     - Serious
     - An abort beat follows every reset, whatever the packet state.
     - ``reset_fabric``
   * - S4
     - An abort beat in the last position makes a cut packet look complete.
     - Serious
     - Every coefficient packet ends with a trailer that says complete or
       aborted, and the abort beat is an aborted trailer.
     - ``reset_core``, ``reset_fabric``
   * - S5
     - A configuration beat that arrives while a subband's first vector
       waits in the vector register changes that subband's load.
     - Serious
     - The load is captured when beat 0 of the first vector is accepted and
       kept beside the vector.
     - ``config``

2. Spare cells
==============

The spare-cell plan of release 1.2 (specification, section 9, "Spare
cells") was reviewed before its first run against the statement of work and
the specification alone. The review worked four cases through it: a two-gate
fix in the densest bin of the Cholesky tile, a new clk_fabric register in the
egress, a fix next to the SRAMs, and the spares' own items at sign-off. Its
findings are P1 to P16. The rows C1 to C5 are the cases that the plan itself
named. The cover column names the check or run, and runs/index.rst gives
its result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The scan stitch takes every SDFH cell, so a spare flop, whose clock
       is tied, stops it (FLW-0912). The floorplan check and the scan flush
       count spare flops as scan flops on no chain.
     - Serious
     - The three scripts leave out the prefix ``spare_`` and nothing else.
       Each still stops on a scan flop without the prefix.
     - ``make spare-probes`` (CI), ``scan_flush.py --unprefixed-spare``
   * - C2
     - ``check_setup`` in the placement step lists the 176 tied spare clock
       pins as unclocked, and the step stops.
     - Serious
     - ``flow/check_setup.tcl`` passes only unclocked pins of spares. Any
       other object, a count that does not match its list or an unparsed
       line stops the step.
     - ``make spare-probes``: an unprefixed flop stops it
   * - C3
     - ``global_connect`` skips a ``dont_touch`` instance (ODB-0383), so
       spares flagged before it have open supplies. A ``dont_touch`` flop
       stops the clock tree builder (ODB-0370).
     - Serious
     - The insertion joins the supplies, checks every supply pin and then
       flags gates, ties and tie nets. Flops stay unflagged, locked and
       without timing arcs.
     - ``make spares`` on the final database, sign-off ``grid`` and
       ``lvs``
   * - C4
     - Cells at the centre of the column store (52.6 by 51.3 um) lie more
       than 25 um from any point outside it.
     - Serious
     - The grid puts nine clusters in the store's free rows, and the bound
       is the same inside the store.
     - ``make spares`` distance on the final database
   * - C5
     - A second whole-block detailed route of the routed block starts pin
       access on every net and did not converge in run 019 (1,932, then
       about 1,850 violations from iteration 4 to 64).
     - Serious
     - The trial holds every unchanged net as special wiring in a scratch
       session from the DEF, routes the changed nets there and splices
       their wiring into the patched DEF. That router did not apply M3
       corner spacing against the held wiring (run 025, two cases), so the
       stage routes in rounds: the router's checker round the changed nets
       turns each marker on them into an M3 keep-out for the next round.
     - Metal-only trial, ``nets_rerouted`` of ``[frozen]`` (runs 025, 026);
       run 026's round 1 failed the check on run 025's marker and round 2
       passed; its trial sign-off gives SIGNOFF PASS
   * - P1
     - The checks leave spares out by name. A spare that a later ECO takes
       as a register keeps its name, so an unclocked or unchained use of it
       passes every scan and setup check.
     - Serious
     - A functional ECO must hold a taken spare to every functional check,
       by leaving out only spares whose inputs are all on their own tie
       nets. Release 1.2 takes only two inverters in its trial, which no
       scan or setup check concerns.
     - The checks tell a spare by its state since release 1.3 (design
       review, section 3); ``make used-spare-probes`` shows each failing on
       a spare flop taken wrongly (run 028)
   * - P2
     - Sign-off's ``constrained`` check may list the tied spare flops as
       unclocked or their pins as unconstrained endpoints, which no entry
       can allow.
     - Serious
     - Read ``constrained`` on a placed database with spares before any
       routing.
     - ``signoff run --early`` on the spares' trial placement:
       ``constrained`` 19 of 19 passed
   * - P3
     - A spare flop used as a clk_fabric register needs a clock leaf, a
       reset gate, hold at FF without delay cells, a place on chain 11 and
       perhaps a synchronizer, none of which the plan sets out.
     - Serious
     - A section on using a spare flop belongs to the first functional
       ECO, with a trial of one flop on clk_fabric restitched into chain 11.
     - Release 1.3's plan (runs/028_release_1_3.rst, "Plan of the change") sets out the
       clock leaf, reset, scan enable and chain place of a spare flop on
       clk_core; no clk_fabric register was taken, so chain 11 stays
       untried
   * - P4
     - The tie nets stay ``dont_touch`` with their wiring on the freed
       input pins. odb refuses to change a flagged net, and a held tie net
       would short to the new route.
     - Serious
     - The trial counts the taken cells' tie net as a changed net. It
       lifts the flag, detaches the pins, reroutes the net and sets the flag
       again.
     - Metal-only trial, ``nets_rerouted`` and ``make spares``
   * - P5
     - The DRT-1231 remedy of ``flow/eco.tcl`` reroutes untouched nets,
       which the trial's pass rule forbids.
     - Moderate
     - In the held-net method a DRT-1231 on a held net fails the trial.
     - Metal-only trial record
   * - P6
     - A spliced DEF can keep a changed net in SPECIALNETS, lose signal vias
       when streamed from another folder and lose every ``dont_touch``
       flag, which DEF does not carry.
     - Moderate
     - The changed nets go into NETS, the GDS is streamed from the flow's
       folder layout and the flags are set again before ``make spares``.
     - Metal-only trial: ``parasitics``, ``frozen``, ``lvs`` and ``make
       spares``
   * - P7
     - A trial net in an open part of the tile shows little about a fix in
       the column store.
     - Moderate
     - The trial net lies in the column store and uses one of its clusters.
     - Metal-only trial record
   * - P8
     - A fix takes a given cell, not a cluster centre, and a cluster spreads
       over a few rows.
     - Moderate
     - ``make spares`` also bounds the distance to the nearest ``inv1``,
       ``nand2``, ``ao22`` and ``flop0``. The west-edge case is derived in
       the specification (23.43 um).
     - ``make spares`` on the final database
   * - P9
     - The store's free rows hold the read multiplexers at high density, so
       the store's clusters may raise a bin past what the router clears.
     - Moderate
     - The bins of the store are read at global route against run 021's,
       before the router runs.
     - ``scripts/cell_density.py`` at global route of the release run
   * - P10
     - A fix at an SRAM input starts 16 um from the channel's cluster and
       needs up to 50 ps of hold, while a cluster holds one BUFx2, one BUFx3
       and two inverters.
     - Moderate
     - A fix that needs more hold takes buffers of the next cluster along
       the channel, 18.95 um away. A variant mix for the channels is left to
       a later release.
     - Open: no trial on an SRAM input
   * - P11
     - Each tie cell drives 16 or 18 inputs, which a fanout or capacitance
       limit may refuse while repair may not buffer a flagged net.
     - Minor
     - The constraints set no fanout limit, and the tie nets are checked
       for capacitance with every other net.
     - Sign-off ``electrical`` of the release run
   * - P12
     - The spares' pins may lower the share of annotated pins in the power
       check, and 176 LVT flops add leakage.
     - Minor
     - The release run's power figures are compared with run 021's.
     - Sign-off ``power`` of the release run
   * - P13
     - Structure, equivalence and the netlist-against-RTL check meet the
       spares only at the whole sign-off, after routing.
     - Moderate
     - A scratch sign-off with ``--only structure,equiv,rtl,gatesim`` runs
       on the spares' trial placement before routing.
     - Scratch sign-off on the trial placement
   * - P14
     - An ECO round that locks and unlocks cells around legalization can
       release a spare's lock or resize it.
     - Minor
     - ``make spares`` fails on a spare that is not locked or has another
       master, and its broken copy holds one unlocked spare.
     - ``make spares``
   * - P15
     - Unused spares have untestable faults.
     - Minor
     - The integration datasheet lists the spares as outside the scan
       chains, with their count.
     - Integration datasheet, section on ECOs
   * - P16
     - The grid columns and the largest distance were given with figures
       that disagreed by up to 0.35 um.
     - Minor
     - The specification gives each figure as the insertion script
       computes it and the west-edge distance by calculation.
     - Specification, section 9

3. Release 1.3 change
=====================

The plan of the release 1.3 change (runs/028_release_1_3.rst, "Plan of the change")
was reviewed before any layout work against the statement of work, the
specification and the interface document alone. The review worked eight
cases through it, C6 to C13 below, and its findings are E1 to E18. The
cover column names the check or run, and run 028 (runs/index.rst) gives
its result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C6
     - The flag set and cleared on both ping-pong halves, subband after
       subband, through the tile's two flags and the multiply array's two
       regions.
     - Case
     - The ECO case ``saturated`` gives each half set then clear and clear
       then set, with bit 1 alone, bit 0 alone and both.
     - Bench of ``signoff/sie_eco1.toml`` on the patched RTL, gate-level
       simulation on both netlists, lockstep on the routed netlist
   * - C7
     - A clamp in the last rows of R^-1 against the tile's select, which
       moves to the next subband at ``factor_entry`` while the last
       inverse results are still in the pipeline.
     - Case
     - The flag is set at the half that the result itself carries
       (``result_sel``), and the case clamps only at ``Ri[14][14]``, the
       last entry that can clamp (specification, section 6.8), in an A
       followed by a clear B and the reverse.
     - As C6; the dropped-write fault fails the bench
   * - C8
     - A core reset inside a subband whose flag is set, and a core and a
       fabric reset in mid-packet.
     - Case
     - The ``saturated`` run repeats its stream with a core reset between a
       clamped write and its commit, a core reset and a fabric reset at
       beat 64 of a flagged packet, and checks the first packets after
       each.
     - As C6
   * - C9
     - An abort trailer must carry zero flags.
     - Case
     - The abort word is formed without the flags, so bit 1 needs no mask;
       the bench compares the abort beat exactly.
     - As C6 (reset runs)
   * - C10
     - Scan shift through the changed chains and their balance.
     - Case
     - Each new register follows a flop of its own clock leaf; the chains
       are traced from the edited netlist and flushed.
     - Scan flush on the ECO netlist (``make eco1-checks``); see E7
   * - C11
     - Hold at FF on the new registers and on the new scan nets.
     - Case
     - ``make eco1-paths`` reports paths that end on each new register's
       D and SI and that start from it, one corner a session; sign-off
       judges every path.
     - ``make eco1-paths``; sign-off ``slack`` and ``goals``
   * - C12
     - The new registers' names against equivalence, netlist against RTL
       and ``[frozen]``.
     - Case
     - A taken spare keeps its instance name; the one-register trial
       settles whether equivalence then matches it.
     - Trial ``--only frozen,equiv``; sign-off ``equiv``, ``rtl``,
       ``frozen``
   * - C13
     - The clock leaf's load: one or more sinks and their wire on each of six
       leaves.
     - Case
     - The leaves are routed again whole by the stage; clock slew, skew and
       port-register skew are sign-off items, and the clock report runs
       on the ECO database.
     - Sign-off ``clocks`` and ``electrical``; ``make eco1-checks``
   * - E1
     - If the tile's flags followed ``sel``, a clamp at ``Ri[14][14]``
       would set the next subband's flag after the switch.
     - Serious
     - The set uses the result's own select; the clear is at the half's
       own ``factor_entry``, when no older result of that half is in
       flight.
     - C7
   * - E2
     - The commit could sample the flag before the last clamp reaches it.
     - Moderate
     - The flag is set at the edge where the result enters the write
       queue, and the commit pops the last entry (``Ri[15][15]``, later
       than any clamp) after that edge.
     - C7
   * - E3
     - ``result_saturated`` is on the gated ``tile_clk`` and keeps a stale
       value while the gate is off.
     - Moderate
     - The flag's set is qualified by ``result_valid`` of the same cycle.
     - C6, C8; gate-level simulation from random starts
   * - E4
     - ``pending_flags[1]`` might have been removed by release 1.2's
       synthesis, with its trailer path.
     - Serious
     - The modules were synthesized apart, so the egress keeps all 16
       registers; the patch finds it as a changed register, not an added
       one, and ``scripts/eco_map.py`` stops on a cone that reaches a
       register absent from the old netlist.
     - ``make eco1-map`` log; sign-off ``equiv``
   * - E5
     - A trial configuration would compare with release 1.2's synthesis
       and freeze the logic.
     - Serious
     - ``signoff/sie_eco1.toml`` reads the patched synthesis and the
       patched copy's design file, and keeps base layers, pins, pin order
       and outline.
     - Sign-off of ``signoff/sie_eco1.toml``
   * - E6
     - The QN net named after the register carries its complement.
     - Moderate
     - The new output nets end in ``_n``; the trial settles the match.
     - C12
   * - E7
     - The chains could stay within one flop if each new register joined a
       chain at 1,347.
     - Moderate
     - Not taken: every flop of each new register's clock leaf lies on
       one chain (the chains are strips), and a predecessor on another
       leaf brings a skewed shift path that needs hold repair. The bound
       for the change is a spread of 5 flops, 4 more shift cycles a load.
     - Scan flush; runs/028_release_1_3.rst, "Plan of the change"
   * - E8
     - The chain order of release 1.2 no longer describes the netlist.
     - Moderate
     - The flush traces the chains from the ECO netlist; the edit never
       takes a predecessor that ends its chain.
     - ``make eco1-checks``
   * - E9
     - Paths from the new registers, and old paths through nets that gain
       a pin, are not reported.
     - Moderate
     - ``make eco1-paths`` reports the paths from each new register too;
       every other path is judged by sign-off's timing at every corner.
     - ``make eco1-paths``; sign-off ``slack``
   * - E10
     - The clamp cone adds several gate levels after the latest rounding
       nets, with no planned remedy for a setup miss.
     - Moderate
     - Measured on the routed change; a miss would take a one-stage-later
       variant of the patch.
     - ``make eco1-paths`` setup at SS
   * - E11
     - Gates that span up to 112.7 um risk the slew and capacitance limits.
     - Moderate
     - Judged on the routed change; the kit has no antenna rules.
     - Sign-off ``electrical``; ``make eco1-slew-margin``
   * - E12
     - A changed clock leaf may lose its routing rule and move its sinks'
       arrivals.
     - Moderate
     - The leaves are routed on the clock layers of the flow; the clock
       report and the views are made again from the ECO database.
     - Sign-off ``clocks``; ``make eco1-checks eco1-check-views``
   * - E13
     - Taking 65 spares moves the reach of some kinds past 25 um.
     - Minor
     - ``make spares`` on the ECO database reports the reach of each kind
       left and names those beyond 25 um, as a report for the next change.
     - ``make eco1-spares``
   * - E14
     - A signature match is not a proof.
     - Moderate
     - Sign-off's equivalence proves the result against the patched
       synthesis.
     - Sign-off ``equiv``
   * - E15
     - A rounding net of the written cone might be missing from the old
       netlist.
     - Minor
     - The tool fails; the patch would then rebuild the term from the
       register bits, as the generic path does.
     - ``make eco1-map`` log
   * - E16
     - No bench case sets the flag.
     - Moderate
     - The patch carries the testbench change and the ECO case; no
       mutant of the draw falls in the new logic, which is listed.
     - Bench, coverage, mutants of ``signoff/sie_eco1.toml``
   * - E17
     - A hold fix with more spares would fail the committed plan.
     - Minor
     - A fix is made as an amendment of the plan file.
     - Not needed if ``make eco1-paths`` meets the goals
   * - E18
     - The change could draw on M1, which the block uses only in cells.
     - Minor
     - The stage routes signals on M2 to M7 and clocks on M4 to M7.
     - Sign-off ``frozen`` with ``base_layers``

3.1 Second timing attempt
-------------------------

Run 028 missed setup at SS on the clamp register by 181.6 ps. Reading its
paths and the cone before the second attempt (run 029) gave the findings
E19 to E25 below. They come from reasoning and from placement-parasitics
estimates on the patched database; the cover column names the run that
judges each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E19
     - The clamp cone put five spare levels after the rounding's +1 carry,
       the latest net of the rounding (0.99 ns after the clock at SS for
       the imaginary part).
     - Major
     - The cone is rewritten with the carries last: per part
       E | (c & HZ) | (~c & N), a 2:1 select (AO22) on each carry and its
       complement, both nets of release 1.2, then two OR2. These five
       gates and the clamp register are named spares next to the
       carries' drivers (``eco/eco1_cones.py``, ``TAILS`` and
       ``SPARES``).
     - Sign-off ``slack`` (run 029)
   * - E20
     - A leaf taken from the first old net of its function can be the
       root of a wide tree: run 028 loaded ``core_reset``'s register
       output with a long wire, and a clock gate's enable behind it missed
       by 31 ps.
     - Moderate
     - ``scripts/eco_taps.tcl`` writes each net's slack at SS and its
       driver's place from release 1.2's database; ``scripts/eco_map.py
       --taps`` keeps the first net found while it has at least 100 ps of
       slack, else takes the nearest equal net to the register's mirror
       with that much, or else the one with the most. A first form that
       took the nearest roomy net for every leaf moved 17 leaves, one of
       them onto a net whose pin access next to held M2 wiring the router
       could not clear in six rounds (run 029).
     - Sign-off ``slack`` (run 029)
   * - E21
     - The register bits' outputs start the rounding's own carry path, so
       a tap there slows the carry that the clamp reads. The first form of
       the second attempt put 21.9 fF on the inverter after
       ``final_im[39]`` and lost 110 ps (estimate).
     - Moderate
     - The sign bit is taken through one spare inverter next to its
       register, and all the cone's loads hang on that inverter's output.
     - Sign-off ``slack`` (run 029)
   * - E22
     - The imaginary part's N (an AND of ten bits and the kind) mapped by
       ABC came out seven levels deep over clusters up to 60 um apart.
     - Moderate
     - N is given as cells on named spares beside the bits' registers
       (pairs of bits, then AND2, NOR2 and NAND2), and the kind is formed
       twice so that no spare drives far.
     - Sign-off ``slack`` (run 029)
   * - E23
     - Taking each gate's nearest spare in turn sends the later gates of a
       kind far away once the near clusters' single spare of that kind is
       taken.
     - Minor
     - After the first choice, passes of moves lower the summed
       half-perimeter of the patch's nets (``flow/eco1_edit.py``); the
       edit log gives the sum before and after.
     - Edit log (run 029)
   * - E24
     - A hand-written tail might differ from the RTL's next state.
     - Major
     - ``scripts/eco_map.py`` evaluates the written function and the tail,
       cell by cell, against the new netlist on 6,144 patterns and stops
       on a difference; sign-off's equivalence proves the routed netlist
       against the patched synthesis.
     - ``make eco1-map``; sign-off ``equiv`` (run 029)
   * - E25
     - ``make eco1-paths`` reads the clamp register as unconstrained in
       shift mode. OpenSTA passes no rising edge through a clock gate
       whose scan enable is held at 1, so every register behind the
       tile's gate, release 1.2's as well, is untimed there in the
       project's own reports.
     - Minor
     - Sign-off times those registers in shift mode; for them the own
       report is read in the functional mode only, and the run record
       says so.
     - Sign-off ``slack`` in shift mode (run 029)
