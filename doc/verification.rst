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
``reset_core``      Core resets of one and more cycles in mid-traffic, in_ready timing, abort beat.
                    Resets of 1 to 4 cycles while a header, a first or a middle coefficient beat or
                    a trailer waits at the port, with eg_ready held low 60 to 300 fabric cycles
                    past the reset, and the held beat, the abort and the next pair checked.
                    The same with a fabric reset once the next packet is in the FIFO, which
                    takes the held beat at its edge or drops it (``+held=NAME`` for one case)
``reset_fabric``    Fabric resets mid-packet and with the FIFO half full, abort beat. Resets while
                    a trailer waits at the port, and 0, 1, 2, 3 and 6 cycles after it was taken,
                    with the next packet and a waiting status event checked after the abort
                    (``+test=fabric_cut`` alone, ``+cut=NAME`` for one case)
``framing``         Unknown tags, cut vectors, vectors outside a subband, a short subband
``gaps``            Odd gaps of 1 to 7 cycles between vectors, and vectors back to back
``saturated``       Trailer flag ``inverse_saturated`` on both ping-pong halves, with resets
                    (section 1.1)
==================  ===========================================================================

The sign-off run ``sie031`` of run 031 (the bench, coverage and mutant
checks of ``signoff run signoff/sie.toml``) gave the figures in the
following table.

===========================================  ==============  ============
Figure                                       Measured        Limit
===========================================  ==============  ============
Cycles for each subband (workload)           2,352           2,400
Tile cycles for each pass (workload)         4,534           4,704
Line coverage                                99.81%          90%
Branch coverage                              99.25%          90%
Mutants caught, all (run 031's draw)         28 of 30        26
Mutants caught, control (run 031's draw)     19 of 20        14
===========================================  ==============  ============

1.1 Saturated inverse
---------------------

The run ``saturated`` has its case written by ``python3 model/gen_cases.py``
into ``tests/cases/`` with the others. The case is a stream of 12 subbands, each after a ``LOAD`` write, whose
trailer flags are given below. The generator checks these flags and the
clamped entries against the model before it writes the files.

=======  ====  ======  ====================================================  ==============  =====
Subband  Half  Load    Transmit samples                                      Clamped         Flags
=======  ====  ======  ====================================================  ==============  =====
0        A     8,192   Port 0 weak (A = 13), receive zero                    ``Ri[0][0]``    0x2
1        B     8,192   Random                                                .               0x0
2        A     32,768  Random                                                .               0x0
3        B     2,048   Port 14 weak beside port 15, ports 0 to 13 random     ``Ri[14][14]``  0x2
4        A     8,192   Port 0 weak (A = 9)                                   ``Ri[0][0]``    0x3
5        B     2,048   Random                                                .               0x0
6        A     512     Port 14 weak beside port 15, ports 0 to 13 random     ``Ri[14][14]``  0x2
7        B     512     Random                                                .               0x0
8        A     32,768  Port 0 weak (A = 9)                                   .               0x1
9        B     32,768  Port 0 weak (A = 17)                                  ``Ri[0][0]``    0x2
10       A     512     Port 0 weak (A = 14)                                  ``Ri[0][0]``    0x2
11       B     8,192   Quiet (all zero)                                      .               0x1
=======  ====  ======  ====================================================  ==============  =====

Each half of a pass therefore sees bit 1 set and then clear, and clear and
then set, and a subband sets bit 1 alone, bit 0 alone or both. Subband 6
clamps only in the last rows of R^-1, as an A whose B sets no flag, so a
flag charged to the subband that the tile has moved on to fails twice.

The run compares every packet of the first lap, then repeats the stream with
three resets. The stream is held after the first pass of the second lap, and
the core is reset 2,300 cycles later, while the tile forms subband 0's R^-1
after its clamp of ``Ri[0][0]`` and before its commit. A second core reset
falls in mid-packet of a subband that sets bit 1, where the stream restarts at
a subband that does not. A fabric reset cuts the packet of a subband that
sets bit 1 at beat 64, and the next packet sets no bit 1. After each reset
the first two subbands' packets are compared before the run goes on, and the
run fails if its case no longer meets these conditions.

1.2 Resets against a held beat
------------------------------

The held-beat cases of ``reset_core`` hold eg_ready low from the chosen
beat, reset the core 10 fabric cycles later and keep eg_ready low 60 to 300
fabric cycles past the reset, far beyond the handshake's bound of 13
cycles. The abort beat must follow the held beat within 3 fabric cycles,
and the first pair formed after the reset must be complete within 12,000
fabric cycles. The two overlap cases then wait 6,000 clk_core cycles after
the restarted pair has been taken, so that the first packet formed after
the reset lies in the FIFO, and reset the fabric for one cycle. That wait
rests on the RTL's latency: the packet is formed 4,500 to 5,500 cycles
after the pair's last beat, and a wait beyond about 6,500 cycles holds the
tile long enough to take the next pass out of the bench's window of 2,000
to 2,400 tile cycles. A later RTL with other latencies can therefore miss
the state that the case aims at and still pass. The ports show no sign of
the formed packet, so the bench cannot check that it reached it. The
window on tile cycles is the bench's own bound, tighter than the interface
document, which leaves the count unchecked.

2. Surviving mutants and uncovered lines
========================================

Four mutants of an earlier draw survived, and each one was analysed: a
mutated copy of the RTL was run against the bench, and none changes an
output under any legal input, so no test can catch it. They stay listed
here. The draws of the sign-off runs ``sie019`` (run 019), ``sie021`` (run 021),
``sie030`` (run 030) and ``sie031`` (run 031) left the same three of them
(the clock gate on the inverted clock, ``form_corner`` stuck at 0, and
``result_held`` loaded in every cycle); the pivot clamp was not drawn.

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
   * - ``scripts/lockstep.py``
     - The bench on the RTL and on a gate netlist side by side, with every
       output compared after every clock edge (section 4.1)
     - One XNOR before ``partial_re[17]`` of multiply lane 0 made an XOR
       (``--corrupt``, made at run time)
   * - ``scripts/ir_feeds.py``
     - Writes the feed points of the static drop analysis where the chip's
       M8 straps cross the block's M7 straps (``signoff/sie.feeds.toml``)
     - A database without M7 straps

``make checks`` runs each check on the final block and, where the table
names one, once more on its bad input, where it must fail.

4. Netlist against the RTL
==========================

The sign-off comparison of the final netlist with the RTL pairs registers by
name and proves the next state of each pair. Synthesis keeps a register's
name only where it keeps the register as written, so the RTL is written to
give it no reason to rename one:

- The issue walker's ``item`` register carries ``fsm_encoding = "none"``.
  Without it the FSM pass recodes the register one-hot in four flops.
- The tile's small register arrays that are read at a register index
  (``active_load``, ``active_shift``, ``store_count``, ``loaded_row``,
  ``loaded_words`` and ``operand_queue``) are packed vectors. As unpacked
  arrays they become memories, whose read port takes in the index register
  (``memory_dff``), and the memory mapping then adds an unnamed copy of that
  register.
- No register holds a bit that another register already holds, or one that
  never reaches a result. Synthesis would merge or drop such a bit, and the
  comparison finds no partner for it.

The bits in the table below were removed for the last reason.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Removed bits
     - Why they are not needed
   * - ``inverse_queue[*][73]`` (the bank of an entry)
     - Equal to bit 71, the top bit of the INVERSE address
   * - ``write_queue[*][71]`` and ``port_address[7]``
     - Always 0, because the tile's own words lie in the lower half of FACTOR
   * - ``term.entry_column``
     - Equal to ``term.init_index`` in every term
   * - ``term.a_slot[0]``
     - Equal to ``term.row[0]`` in every term
   * - ``pending_scale[0]`` and ``[7]`` (now ``pending_scale_half``)
     - Bit 0 is ``pending_exponent[0]``, and the scale (-22 to 23) needs
       six bits
   * - ``read_gray[3]`` and ``write_gray[3]``
     - Equal to ``read_pointer[3]`` and ``write_pointer[3]``
   * - ``event_tag[31]``
     - Equal to ``event_mask[0]`` (unknown beat)
   * - ``v_sum[0][4:0]`` and ``correction_sum[0][1:0]``
     - The same bits of the carry word are always 0, so they never carry
       into the bits that are used

One register is still moved by synthesis and is listed in
``signoff/sie.toml``: the skid buffer's read index ``u_ingress.skid_read``,
which ``memory_dff`` folds into the read port of the skid entries. Without
the entry, 41 of 45,741 compare points rest on the random cycles of the
comparison instead of a proof.

The comparison accepts the unplaced database of synthesis in place of the
final one. On that database of this RTL (``1_synth.odb``, without scan), all
15,043 registers and all 781 SRAM inputs were proved equal to the RTL. On
the netlist of the RTL before these changes (clock-tree database of run 017)
it left 2,464 of 15,029 registers and 73 of 781 SRAM inputs unproved. The
final netlist of this RTL has not been compared yet. The lockstep simulation
of section 4.1 compares what the bench reaches on any gate netlist.

4.1 Lockstep simulation
-----------------------

``scripts/lockstep.py NETLIST --work DIR`` builds one Verilator model of the
bench in which ``dut`` is a wrapper named ``sie`` with the ports of the RTL.
The wrapper holds the RTL, with its top renamed ``sie_rtl``, and the netlist,
with its top renamed ``sie_gates``. Both see the same inputs, except that
the netlist's ``scan_en`` and ``scan_in`` are held at 0. The RTL outputs
leave the wrapper, so the bench judges the RTL as usual, and the wrapper
compares the two designs.

Every output is compared 1 ps after each rising and falling edge of
clk_core and of clk_fabric, from the first rising edge of that clock at
which its reset is released. The zero-delay logic has settled by then. Each
mismatch prints its time, clock, port and both values, at most 20 lines for
each clock, and every differing port at every edge is counted. At the end
of a run each clock prints one line, ``LOCKSTEP compared N cycles, M
mismatches on clk_core``, where N counts rising edges.

The netlist may be flat or hierarchical, as the synthesis netlist is. Cells
are modelled from the kit's Liberty, as in the scan flush check. Both
designs use the SRAM models of ``tests/lockstep/fakeram_models.v``, because
the RTL wrappers instantiate the fakeram macros by name. A write stores the
word as given, a read returns the word held before the edge, and with
``ce_in`` low the read port keeps its last word. ``scan_out`` is compared
where the netlist ties it low, as in the synthesis netlist. In the final
netlist it carries the ends of the scan chains and is left out.

Both designs start with zero in every register and memory word, so outputs
can be compared from the first reset on. The kit's flip-flop models keep QN
in their state variable, so the script starts that variable at one. Without
this every netlist register starts at one, and ``eg_data``, which has no
reset, differs from the RTL for the first 15 ns after reset.

Every run of the bench is made, four at a time by default, with
``+period_ns=0.889`` last. A run passes when it prints BENCH PASS, prints no
BENCH FAIL and no simulator error, and both clocks compare a non-zero
number of cycles without a mismatch. The script exits with 1 when a run
fails, and with 2 when it cannot reach a result: a missing file or tool, a
netlist it cannot read, a build failure, a crash, a time-out (30 minutes a
run, one hour for the build) or a log without both summary lines.

The check does not cover the following:

- random power-up states, which the gate-level runs of the sign-off command
  cover without a comparison,
- scan mode, which the scan flush check covers,
- delays and glitches, since every cell has zero delay,
- states and inputs that the bench does not reach.

The runs on the final netlist of run 021 gave the figures below, the same
counts as on the synthesis netlist and on the final netlists of runs 015
and 019.

================  ===============  =================  ==========
Run               clk_core cycles  clk_fabric cycles  Mismatches
================  ===============  =================  ==========
``workload``      28,734           12,771             0
``config``        28,734           12,771             0
``loads``         28,736           12,772             0
``singular``      19,328           8,590              0
``fullscale``     24,030           10,680             0
``backpressure``  24,095           10,709             0
``reset_core``    36,102           16,046             0
``reset_fabric``  28,734           12,771             0
``framing``       22,471           9,987              0
``gaps``          19,474           8,655              0
``coefficients``  19,328           8,590              0
All               279,766          124,342            0
================  ===============  =================  ==========

On the final netlist of run 021 the whole check took 332 s on four
threads, beside a sign-off run on the same machine, most of it in the
Verilator build. The build peaked at 1,962 MB and each run at 280 MB. With ``--corrupt`` the XNOR cell that
drives the D input of ``partial_re[17]`` in multiply lane 0 is made an XOR
in the netlist copy. Every one of the 11 runs then fails, with 43,407
mismatches in all, the first on ``eg_data`` near 8,115 ns in the workload
run, and the script exits with 1 (294 s in run 021). The synthesis netlist gave the
same counts with and without the corruption.
