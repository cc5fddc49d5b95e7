..
   ------------------------------------------------------------------
   verification.rst   Bench runs, coverage, mutants and own checks
   ------------------------------------------------------------------

==========================================
Heerlen-SIE verification
==========================================

1. Bench
========

The self-checking bench ``tb/sie_tb.sv`` was written from the specification
and the interface document by an engineer who did not write the RTL. It
drives ``sie`` at its ports and compares every egress beat with the packets
that the bit-exact model writes into ``tests/cases/`` (``python3
model/gen_cases.py``). Each run is selected by ``+test=NAME``.

==================  ===========================================================================
Run                 What it drives and checks
==================  ===========================================================================
``workload``        One vector every 196 cycles, eight subbands. Prints the throughput figures,
                    fails if in_ready holds a vector back
``config``          Configuration beats between subbands, between vectors and between beats
``loads``           Loads 256, 65535, 1024 and others, refused loads 0 and 255, unknown registers
``singular``        Repeated and identical transmit vectors at the minimum load (pivot floor)
``fullscale``       Samples at the corners of the range, a diagonal at full scale
``coefficients``    Large coefficients, output exponents 3 to 7, clamped outputs
``backpressure``    eg_ready low for microseconds and at random, at every phase of a pass
``reset_core``      Core resets of one and more cycles in mid-traffic, in_ready timing, abort beat
``reset_fabric``    Fabric resets mid-packet and with the FIFO half full, abort beat
``framing``         Unknown tags, cut vectors, vectors outside a subband, a short subband
``gaps``            Odd gaps of 1 to 7 cycles between vectors, and vectors back to back
==================  ===========================================================================

The sign-off run ``build/signoff/mut3`` (``signoff run signoff/sie.toml --only
lock,design,bench,mutants,coverage``, RTL of commit "Statistics SRAM pins from
registers") gave the figures below.

===========================================  ==============  ============
Figure                                       Measured        Limit
===========================================  ==============  ============
Cycles for each subband (workload)           2,352           2,400
Tile cycles for each pass (workload)         4,534           4,704
Line coverage                                99.6%           90%
Branch coverage                              98.9%           90%
Mutants caught, all                          27 of 30        26
Mutants caught, control                      19 of 20        14
===========================================  ==============  ============

2. Surviving mutants and uncovered lines
========================================

Four mutants of that draw survive. Each one was analysed, and a mutated copy
of the RTL was run against the bench. None changes an output under any legal
input, so no test can catch it. They stay listed here.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no legal input shows it
   * - ``sie_pivot.sv``: the clamp of y1 at 65,535 stuck off
     - The model enumerated all 2^17 mantissas, and the Newton step never
       exceeds 65,535
   * - One column-store entry's clock gate on the inverted clock
     - The entry is never written and read in one cycle, and nothing in the
       core changes at the falling edge
   * - ``form_corner`` stuck at 0 in the fill index
     - ``load_column`` is always 0 when the corner is written
   * - ``result_held`` loaded in every cycle
     - The even partner always comes just before the odd result

The last three were also checked with monitors in a copy of the tile over
all runs and eight back-pressure seeds (up to 1,192 stalled cycles): none of
their conditions occurred. The sign-off proofs of these mutants ran out of
time, so they are not proved equivalent.

The uncovered lines are saturations and cases that the formats make
unreachable, for example a normalized entry below -32,768 (the exponent
comes from the largest magnitude, so the most negative entry rounds to
-32,768 at most) and pivot mantissas below 2^9 (the floor keeps every pivot
at 2 x 256 or more). They are listed in the sign-off output folder as
``coverage/uncovered.txt``.

3. Own checks
=============

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Check
     - What it shows
     - Seen to fail on
   * - ``scripts/xcheck.sh``
     - Icarus from unknown state: no unknown in_ready, eg_valid or eg_last
       after reset, no unknown eg_data under eg_valid
     - ``+no_reset`` (17,339 unknown values)
   * - ``python3 model/sie_model.py``
     - Known values of the model (``--selftest``) and the error of C against
       a floating-point solve (``--report``)
     - A wrong load shift, a plain product in the accumulation
   * - ``scripts/check_floorplan.tcl``
     - Utilization, outline, macros, halos, pin sides, layers, twelve chains
     - A moved macro, a pin on the wrong edge
   * - ``scripts/check_floorplan.tcl`` (outline)
     - The die and core are the frozen outline
     - A copy of the floorplan with a die 6 um wider
   * - ``scripts/slice_report.tcl``
     - Every sliced register inside its region
     - One bit moved out
   * - ``scripts/scan_flush.py``
     - The twelve chains traced from ``scan_in[k]`` to ``scan_out[k]`` with
       their length, inversions and clock, then a random pattern shifted
       through all of them in Verilator and compared at every output
     - Two SI pins of chains 0 and 10 swapped (``--corrupt``, made at run
       time), a cut SI pin, a clock gate's SE tied low
   * - ``scripts/clock_report.tcl``
     - Insertion delay (minimum, mean, maximum) and skew of both trees at SS
       and FF, by gate branch, with the extracted parasitics
     - A database without a clock tree
   * - ``scripts/vt_share.py``
     - SLVT share of the cells of the final netlist, at most 35%
     - A limit of 1%
   * - ``scripts/utilization.tcl``
     - Utilization of the final database by the plan's rule
     - An unplaced database
   * - ``scripts/ir_feeds.py``
     - Writes the feed points of the static drop analysis where the chip's
       M8 straps cross the block's M7 straps (``signoff/sie.feeds.toml``)
     - A database without M7 straps

``make checks`` runs each check on the final block and, where the table
names one, once more on its bad input, where it must fail.

4. Netlist against the RTL
==========================

The sign-off comparison of the final netlist with the RTL does not pass.
Synthesis changes some registers in ways that the comparison cannot pair by
name, and these are listed as moved registers in ``signoff/sie.toml``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Synthesis step
   * - ``u_chol_tile.item``
     - ``fsm_recode`` encodes the two-bit walker state one-hot in four flops
   * - ``u_chol_tile.write_queue``
     - ``opt_mem`` drops the constant bit 71, and ``memory_map`` numbers bits
       72 to 77 one lower
   * - ``u_ingress.skid_read``, ``u_chol_tile.sel``, ``outer[0]``,
       ``a_slot``, ``b_slot``, ``operand_read``
     - ``memory_dff`` folds the read address into the register array's read
       port, and ``memory_map`` rebuilds it as unnamed flops

With these entries the run on the run 013 netlist left 2,825 of 15,041
registers and 75 of 781 SRAM inputs unproved. They all lie behind registers
that synthesis merged with an equal register or dropped as constant, which
the comparison leaves without a partner. The merges are ``scale_t``,
``scale_row`` and ``scale_column`` into ``result_value``, ``result_row`` and
``result_column``, ``solve_bank`` into ``solve_bank_local``,
``inverse_queue[*][73]`` into bit 71, and constant or sign-copy bits of the
pivot registers. Gate-level simulation of the bench and the equivalence of
the synthesis and final netlists pass. No own proof of the RTL against the
netlist stands in for the comparison.

Note that the merge of ``solve_bank`` into ``solve_bank_local`` also removes
the separate copy that the sequencer keeps with ``(* keep *)`` for its
fanout. Function is unchanged, but the copy the RTL asks for is not in the
netlist.
