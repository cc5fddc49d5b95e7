..
   ------------------------------------------------------------------
   interface.rst   Heerlen-SIE ports, packets and reset behaviour
   ------------------------------------------------------------------

==========================================
Heerlen-SIE interface
==========================================

Heerlen-SIE takes frequency-domain samples on a 128-bit valid/ready stream on
clk_core and returns the leakage coefficient matrix of every subband on a
64-bit valid/ready stream on clk_fabric. This document gives what can be seen
at the ports, completely enough to verify the block from. Formats of the
arithmetic are in the specification, section 6.

1. Ports
========

The block has the ports in the following table. Every data port is
registered inside the block, and every input is sampled on the rising edge
of its clock.

=================  =====  =====  =====  ===========  ===============================================
Port               Dir    Width  Edge   Clock        Function
=================  =====  =====  =====  ===========  ===============================================
``clk_core``       in     1      south  .            Core clock, 889 ps
``clk_fabric``     in     1      south  .            Fabric clock, 2.0 ns, asynchronous to clk_core
``rst_core_n``     in     1      south  clk_core     Synchronous reset of the core domain, active low
``rst_fabric_n``   in     1      south  clk_fabric   Synchronous reset of the fabric domain, active low
``in_valid``       in     1      west   clk_core     Ingress beat valid
``in_data``        in     128    west   clk_core     Ingress beat
``in_ready``       out    1      west   clk_core     Ingress beat accepted when high with in_valid
``eg_valid``       out    1      east   clk_fabric   Egress beat valid
``eg_last``        out    1      east   clk_fabric   Last beat of an egress packet
``eg_data``        out    64     east   clk_fabric   Egress beat
``eg_ready``       in     1      east   clk_fabric   Egress beat accepted when high with eg_valid
``scan_en``        in     1      south  .            Scan shift enable, low in functional mode
``scan_in``        in     12     south  both         Scan chain inputs
``scan_out``       out    12     south  both         Scan chain outputs
=================  =====  =====  =====  ===========  ===============================================

A transfer takes place at a rising edge at which both valid and ready are
high. A valid that has been raised stays high, with its data unchanged,
until the transfer, except across a reset of its own domain.

2. Ingress stream
=================

2.1 Beat format
---------------

Every beat holds a 32-bit tag and four samples.

===========  ==========================================================
Bits         Content
===========  ==========================================================
[127:96]     Tag
[95:72]      Sample 3
[71:48]      Sample 2
[47:24]      Sample 1
[23:0]       Sample 0
===========  ==========================================================

A sample is ``{I[11:0], Q[11:0]}``, with I in the upper 12 bits, both in
two's complement.

The tag has the fields below. Reserved bits are ignored.

=========  =============================  =====================================================
Bits       Sample beat                    Configuration beat
=========  =============================  =====================================================
[31:30]    ``00``                         ``01``
[29:16]    Reserved                       Reserved
[15:4]     Subband index                  Reserved
[3]        First vector of a subband      Reserved
[2:0]      Beat index, 0 to 7             Reserved
[7:0]      .                              Register address (overlaps the fields above)
=========  =============================  =====================================================

A beat whose tag starts with ``10`` or ``11`` is dropped and reported by the
status event ``unknown_beat``.

2.2 Vectors and subbands
------------------------

Eight sample beats with beat indices 0 to 7 make one subcarrier vector.
Beat b carries samples 4b to 4b+3 of the vector. Samples 0 to 15 are the
transmit samples x[0] to x[15], and samples 16 to 31 are the receive samples
y[0] to y[15].

Twelve vectors make one subband. The first of them has the tag's
first-vector bit set, and the others have it clear. The subband index and
the first-vector bit are taken from beat 0 of each vector, and the other
beats' copies are ignored. The first vector's subband index is copied to the
egress header, and the later vectors' indices are ignored. The index is not
interpreted otherwise, so subbands need not arrive in index order.

The following framing rules apply. Each dropped beat or vector is reported
once by the status event shown.

==========================================================  ===========================================  =====================
Case                                                        Action                                       Status event
==========================================================  ===========================================  =====================
Sample beat whose index is not the one expected             The vector being filled is dropped. A beat   ``cut_vector``
(0 after reset, after beat 7 or after a drop, else          with index 0 starts a new vector, any other
previous index + 1)                                         beat is dropped until the next index 0
Vector without the first-vector bit while no subband        The vector is dropped                        ``outside_subband``
is open (after reset, or after a subband was dropped)
Vector with the first-vector bit while a subband has        The open subband is dropped and the new      ``short_subband``
1 to 11 vectors                                             one starts
==========================================================  ===========================================  =====================

A vector counts once all eight of its beats have been accepted, and a
subband's load is the ``LOAD`` value at the acceptance of beat 0 of its first
vector. Configuration beats and dropped beats of an unknown kind may stand
between the beats of a vector and do not break its beat sequence. A first
vector that is cut opens no subband and leaves an open subband open.

A subband is open from its first vector until its twelfth vector has been
accepted. A dropped subband produces no coefficient packet. Complete
subbands are taken in pairs (A, then B) into one statistics bank, and a pair
is solved once its B is complete, so a stream that stops after an A leaves
that subband unsolved until another subband completes.

2.3 Configuration
-----------------

A configuration beat writes the low 16 bits of its data field
(``in_data[15:0]``) to the register at its address. It takes effect in
stream order: it applies to every subband whose first vector's beat 0 is
accepted after the configuration beat, and never to a subband whose
first vector's beat 0 was accepted before it, whatever the state of the
accumulator.

=========  ========  ========  ===========  ====================================================
Address    Name      Width     Reset value  Function
=========  ========  ========  ===========  ====================================================
``0x00``   ``LOAD``  16        ``0x0400``   Diagonal load, unsigned, in units of 2^-15 of full scale
=========  ========  ========  ===========  ====================================================

A ``LOAD`` value below 256 (zero included) is refused. The register then
keeps its value, and the status event ``load_refused`` is reported. A
configuration beat with any other address changes nothing and is reported
by the status event ``unknown_register``.

2.4 Flow control
----------------

in_ready is driven from a register. It is low while the two-entry input
buffer cannot take a beat. That happens when the vector register has no
free buffer, which happens while vectors arrive faster than one every 196
cycles (392 with ACC_LANES = 1) and while the statistics bank that should
take the next vector is still owned by the solve. Egress
back-pressure reaches in_ready this way: a held coefficient buffer stalls
the multiply array, then the Cholesky tile, then the release of the
statistics bank.

With in_valid high in every cycle and eg_ready high, in_ready never falls
for want of a bank when the stream carries one vector every 196 cycles
(392 with ACC_LANES = 1), whatever configuration or unknown beats fill the
cycles between vectors.

3. Egress stream
================

3.1 Packets
-----------

Every packet ends with a beat that has eg_last high. There are two kinds.

============================  ===============================================  ==========
Packet                        Beats                                            Length
============================  ===============================================  ==========
Coefficient packet            Header, 128 coefficient beats, trailer           130
Status packet                 One status beat                                  1
Abort                         One trailer beat with the aborted code           1
============================  ===============================================  ==========

Packets never interleave. Status packets are sent only between coefficient
packets. Coefficient packets leave in the order of their subbands' first
vectors.

3.2 Beat formats
----------------

The header, trailer and status beats are told apart by bits [63:60].
Coefficient beats are told apart only by their position in the packet,
which the trailer closes.

=======================  ==========  ===========================================================
Beat                     Bits        Content
=======================  ==========  ===========================================================
Header                   [63:60]     ``0x1``
                         [59:44]     Zero
                         [43:32]     Subband index
                         [31:24]     Zero
                         [23:16]     Output exponent X, two's complement
                         [15:0]      Zero
Coefficient beat n       [63:32]     Coefficient C[i][2p+1]
(n = 16p + i)            [31:0]      Coefficient C[i][2p]
Trailer                  [63:60]     ``0x2``
                         [59:56]     ``0x0`` complete, ``0x1`` aborted
                         [55:44]     Zero
                         [43:32]     Subband index (zero in an abort)
                         [31:16]     Tile cycles of the subband (zero in an abort)
                         [15:0]      Flags (zero in an abort)
Status                   [63:60]     ``0x3``
                         [59:48]     Zero
                         [47:32]     Event mask
                         [31:0]      Tag of the first event's beat
=======================  ==========  ===========================================================

A coefficient is ``{im[15:0], re[15:0]}`` in two's complement. Its value is
``c x 2^X``. C[i][k] is the coefficient from transmit port i to receive port
k, so that the receive leakage estimate is ``y_hat[k] = sum_i conj(C[i][k]) x[i]``
in the sense of section 6 of the specification.

The tile cycle count runs from the tile's first operation on the subband to
the commit of its R^-1, saturates at 65,535, and depends on timing, so a
checker compares it with nothing. The trailer's flags are given in the
following table. Its last column names the section of the specification
that gives each flag's rule.

=====  ======================  =================================================================  =============
Bit    Name                    Set when                                                           Specification
=====  ======================  =================================================================  =============
0      ``pivot_floor``         A pivot of this subband was replaced by the floor                  6.6
1      ``inverse_saturated``   The write-back saturation ``sat(rnd(a, 15), 16)`` of the inverse   6.8
                               formation clamped the real or the imaginary part of an entry
                               ``Ri[i][j]`` (``i <= j``) of this subband
15:2   .                       Zero                                                               .
=====  ======================  =================================================================  =============

Every flag is zero in an abort trailer. Release 1.2 and earlier report bit 1
as zero, and release 1.3 and later report it.

3.3 Status events
-----------------

A status packet reports the events that occurred since the previous status
packet, as a mask. Its tag field holds the tag of the beat that caused the
first of them. For ``outside_subband`` and ``short_subband`` that is beat 7,
which completes the vector. An event occurs when its beat leaves the input
buffer, and a status packet is sent when egress writes it into its FIFO. An
event that occurs while a status packet is waiting is added to that packet's
mask until the packet is sent, so the split of events between status packets
depends on timing.

=====  ======================  ==========================================
Bit    Event                   Cause
=====  ======================  ==========================================
0      ``unknown_beat``        Tag kind ``10`` or ``11``
1      ``cut_vector``          Beat index out of order
2      ``outside_subband``     Vector outside an open subband
3      ``short_subband``       First vector before the twelfth
4      ``load_refused``        ``LOAD`` below 256
5      ``unknown_register``    Configuration address other than ``0x00``
15:6   .                       Zero
=====  ======================  ==========================================

4. Resets
=========

Each domain has a synchronous reset input, active low. Each domain's logic
is reset by its reset input registered once, so the logic is reset at the
edge after the one that samples the input low. The port registers
(in_ready, eg_valid) are cleared by the input itself at the first edge that
samples it low.

4.1 Core reset
--------------

Let rst_core_n be sampled low at clk_core edge 0, and high from edge N on.

* in_ready is low after edge 0. A beat accepted at edge 0 (in_ready was
  still high) is discarded with everything else in flight.
* All core state is cleared: vector register, statistics banks, the solve
  in progress, coefficients not yet sent, status events, and ``LOAD`` (back
  to ``0x0400``).
* in_ready is high again after edge N+1, so the first beat can be accepted
  at edge N+2.
* After the reset, sample beats are dropped until beat 0 of a vector with
  the first-vector bit (as ``cut_vector`` for each beat of a vector broken
  by the reset and ``outside_subband`` for each dropped vector, section
  2.2).
* The fabric domain sends one abort beat once the reset handshake of
  section 4.3 has ended, then nothing until new packets are formed. A
  coefficient packet that was cut is never completed.
* A beat that the port offers when the reset arrives stays offered until
  it is transferred, and the abort beat follows it. Every packet formed
  after the reset is sent complete, however long eg_ready is held low.

4.2 Fabric reset
----------------

Let rst_fabric_n be sampled low at clk_fabric edge 0, and high from edge M
on.

* eg_valid is low after edge 0.
* A fabric reset cuts the packet in progress at the port, of which a beat
  was transferred at or before edge 0 and the last beat was not, and may
  cut the packet whose first beat was offered at edge 0. The rest of a cut
  packet is dropped, and its coefficient buffer is released, so the core
  domain goes on with the next subband.
* eg_valid is low until after edge M+1 at the earliest. The first beat sent
  after every fabric reset is an abort beat, whether or not a packet was
  cut.
* Every other coefficient and status packet, formed before or after the
  reset, is sent complete after the abort beat.

4.3 Reset handshake
-------------------

A reset of either domain sets a flag in that domain that only a
synchronized acknowledge from the other domain clears. While a flag is set,
the pointers of the egress FIFO return to empty and its read side is held
empty, so no stale word is sent. A reset pulse of one cycle of either clock
is always seen by the other domain.

The handshake ends after the reset ends, at most 8 cycles of the slower
clock later, and the abort beat is offered at most 3 fabric cycles after it,
or right after the transfer of a beat that the port still holds then. A
reset that begins less than 5 cycles of the slower clock after an earlier
handshake of its domain has ended can take up to 13 cycles, because its
handshake waits for the earlier acknowledge to clear. Resets that begin
before the handshake of an earlier one has ended may share one abort beat.
A fabric reset that begins while the abort beat of a core reset is still
held back by a beat at the port ends in one abort beat for both.

5. Requests on one resource
===========================

The table gives the outcome where requests meet on one address or
resource.

================================================  ==========================================================
Case                                              Outcome
================================================  ==========================================================
Configuration beat while a subband accumulates    The open subband keeps the load captured at its first
                                                  vector's beat 0 (section 2.3)
Vector ready while the bank is still solved       in_ready falls once the input buffer is full, and no beat
                                                  is lost
Coefficients of the next subband while the        A coefficient word is overwritten only after egress has read
previous one is not yet read                      it and the packet's header has been transferred, so the
                                                  packet is never mixed
Reset of one domain with a packet in flight       An abort beat follows. Sections 4.1 and 4.2 give which
                                                  packets are cut
Status event during a coefficient packet          The status packet waits until the trailer has been sent
Vector starts close together                      A vector's accumulation starts only an even number of
                                                  cycles after the previous start (a multiple of four with
                                                  one lane), so statistics reads and writes never meet on
                                                  one memory
================================================  ==========================================================
