..
   ------------------------------------------------------------------
   spec.rst   Heerlen-SIE block specification
   ------------------------------------------------------------------

==========================================
Heerlen-SIE specification
==========================================

1. Design
=========

Heerlen-SIE is the self-interference leakage estimator of a subband
full-duplex massive-MIMO baseband. For every subband it estimates the
leakage from 16 transmit ports into each of 16 receive ports by a
diagonally loaded LMMSE solve. From each subcarrier vector it accumulates
the transmit covariance R (16 x 16 Hermitian, 136 entries) and the
transmit-receive cross-correlation P (16 x 16, 256 entries). For every
subband it scales both by one shared exponent, adds the diagonal load,
factors ``R = L L^H``, inverts L to W, forms ``R^-1 = W^H W`` and multiplies
``C = R^-1 P``. C leaves on clk_fabric as 16-bit I/Q with an exponent for
each subband.

The block is one flat ASAP7 hard macro, top module and sign-off level
``sie``, with seven SRAMs. The ports, packets and reset behaviour are given in
the interface document. The bit-exact reference model is
``model/sie_model.py``.

2. Main figures
===============

A subband is 12 subcarrier vectors. A pass accumulates two subbands (A,
then B, 24 vectors) into one statistics bank while the other bank is
solved. The parameter ``ACC_LANES`` (1 or 2) sets the accumulation rate,
one entry update for each lane in each cycle.

==========================================  =============  =============
Quantity                                    ACC_LANES = 2  ACC_LANES = 1
==========================================  =============  =============
Entries updated for each vector             392            392
Cycles for each vector (ingress rate)       196            392
Accumulation of one pass (24 vectors)       4,704          9,408
Throughput target, cycles for each subband  2,400          4,800
==========================================  =============  =============

The solve of one pass must therefore end within 4,704 cycles. Its work, in
complex multiply-accumulate operations for one subband, is given below.

==========================================  ====================  ====================
Phase                                       Operations            Engine
==========================================  ====================  ====================
Factorization                               680 (620 cycles)      Cholesky tile
Triangular inversion                        680                   Cholesky tile
Inverse formation                           816 (752 cycles)      Cholesky tile
Pivot, pipeline and phase stalls            150 cycles at most    Cholesky tile
Coefficient multiply ``C = R^-1 P``         4,096 (2,048 cycles)  Multiply array
==========================================  ====================  ====================

The real sums of squares (pivots and the diagonal of R^-1) take two terms
a cycle on the four real multipliers of the tile's complex MAC, which is
where the cycle counts in parentheses come from, a diagonal of odd length
taking its last term alone. The tile thus needs at most about 2,200 cycles
a subband. The cycle schedule of the tile's issue order
(``python3 model/tile_schedule.py``) gives 2,258 cycles a subband, equal to
the RTL's issue cycle for every one of its 2,072 terms, so a pass takes 4,516
of the 4,704 cycles. The tile's multipliers take two pipeline stages and its
write-back scale three, which is what the stalls beyond the plan's 150 cycles
buy.

3. Units
========

=====================  ==========================================================================
Module                 Function
=====================  ==========================================================================
``sie``                Top level, SRAM instances, reset registers, scan ports
``sie_ingress``        Two-entry skid buffer at the west edge, tag decode, configuration, framing
``sie_vector_reg``     Double-buffered subcarrier vector with its subband index and load
``sie_acc_lane``       Complex 12 x 12 MAC and read-modify-write of 32-bit I/Q entries
``sie_stat_bank``      Address map and port control of one statistics bank (two 256x128)
``sie_sequencer``      Pass sequencer, bank ownership, accumulation schedule, subband metadata
``sie_normalizer``     Exponent shift, rounding and saturation, R and P streams, P_B copy
``sie_chol_tile``      Complex MAC with 40-bit accumulators, column store, FACTOR port, sequencing
``sie_pivot``          Reciprocal square root (128-entry table, one Newton step), write-back scale
``sie_mult_lane``      Complex MAC with 40-bit accumulator and a 16-entry P column
``sie_mult_array``     Two multiply lanes, R^-1 broadcast, INVERSE and COEF ports, C exponent
``sie_egress``         Packet former, output rounding, asynchronous FIFO, reset handshake
``sie_sram_256x128``   Wrapper of ``fakeram_256x128``
``sie_sram_256x64``    Wrapper of ``fakeram_256x64``
``sie_clock_gate``     Wrapper of the ASAP7 integrated clock gate, test enable from scan_en
``sie_sync``           Two-flop synchronizer
=====================  ==========================================================================

4. Memories
===========

All seven SRAMs are single-port without write mask, so every write carries
a whole word. Read data appears one cycle after the read and is
registered once before any logic uses it. A read and a write never meet on
one memory in one cycle.

==================================  ================  ==============================================  ==========
Instance                            Macro             Contents                                        Words used
==================================  ================  ==============================================  ==========
``u_stat0_mem0``, ``u_stat0_mem1``  fakeram_256x128   Bank 0, even and odd words of both subbands     196 each
``u_stat1_mem0``, ``u_stat1_mem1``  fakeram_256x128   Bank 1, same map                                196 each
``u_factor_mem``                    fakeram_256x64    L and W of A and B, normalized copy of P_B      256
``u_inverse_mem``                   fakeram_256x64    R^-1 of A and B, full matrix                    256
``u_coef_mem``                      fakeram_256x64    C of one subband at 32-bit I/Q                  256
==================================  ================  ==============================================  ==========

4.1 Statistics word map
-----------------------

The 392 entries of a subband are numbered in the order below. Entry numbers
0 to 135 follow the lower triangle of R row by row, so that the Cholesky
tile reads them in order.

=====================  ===============================  ==========================================
Entries                Matrix element                   Value over the subband's vectors
=====================  ===============================  ==========================================
``i(i+1)/2 + j``       R[i][j], ``0 <= j <= i <= 15``   ``sum x[i] conj(x[j])``
``136 + 16 i + k``     P[i][k], ``0 <= i, k <= 15``     ``sum x[i] conj(y[k])``
=====================  ===============================  ==========================================

Entry e is held in word ``w = e / 2``, in bits [63:0] for even e and [127:64]
for odd e. An entry is ``{im[31:0], re[31:0]}``. Word w of subband A lies in
``mem(w mod 2)`` at address ``w / 2``, and of subband B at address
``128 + w / 2``.

4.2 FACTOR, INVERSE and COEF
----------------------------

Each 64-bit word of these memories holds two 32-bit entries
``{im[15:0], re[15:0]}``, the lower-numbered one in bits [31:0].

=============  ===========  =====================================================  ===============
Memory         Addresses    Word                                                   Owner
=============  ===========  =====================================================  ===============
FACTOR         0 to 127     L and W of A and B, layout chosen by the tile          Cholesky tile
FACTOR         128 to 255   ``128 + 16 p + j``: Pn_B[j][2p], Pn_B[j][2p+1]         Cholesky tile
INVERSE        0 to 255     ``128 s + 8 i + m``: Ri_s[i][2m], Ri_s[i][2m+1]        Multiply array
COEF           0 to 255     ``n = 32 p + 2 i + l``: C[i][2p + l] at 32-bit I/Q     Multiply array
=============  ===========  =====================================================  ===============

A COEF word holds one entry ``{im[31:0], re[31:0]}``. In INVERSE, s is 0 for
subband A and 1 for B, and both triangles are stored, because each multiply
lane takes one R^-1 entry a cycle along a row, and a row of the upper
triangle alone would need one read for each entry.

5. Pass schedule
================

With two lanes the solve of pass n runs during the accumulation of pass
n+1. The table gives the order of the work with estimated times, in cycles
from the bank swap. Only the pass length of 4,704 cycles binds (section 2),
and the block meets it with one subband every 2,352 cycles. At the nominal
clocks the trailers of C_A and C_B leave about 4,870 and 7,100 cycles after
the swap.

=================  =========================================================================
Interval           Work
=================  =========================================================================
0 to 2,300         Tile solves subband A, reading R_A through the normalizer
2,200 to 4,400     Tile solves subband B. The normalizer copies P_B into FACTOR
2,200 to 4,250     Multiply array forms C_A, taking P_A from the normalizer
4,250 to 4,600     Egress sends C_A
4,400 to 6,450     Multiply array forms C_B from the copy of P_B
6,450 to 6,800     Egress sends C_B
=================  =========================================================================

Every buffer that is handed on is released by its reader, not by the
schedule. A statistics bank is released when the normalizer has read all of
it. An INVERSE region and the P_B region of FACTOR are written again only
after the multiply array has read them. A COEF word is written again only
after egress has read it.

6. Arithmetic
=============

6.1 Conventions
---------------

All values are integers. ``rnd(v, n)`` divides v by 2^n and rounds to
nearest with ties away from zero, ``sign(v) * ((|v| + 2^(n-1)) >> n)``, and is
v itself for n = 0. ``sat(v, b)`` clamps v to a b-bit two's complement range.
A complex operation applies both to the real and the imaginary part. The
product of a and conj(b) is ``re = a.re b.re + a.im b.im`` and
``im = a.im b.re - a.re b.im``. The magnitude code of a value v is v for
v >= 0 and ``-v - 1`` otherwise, and ``bitlen(m)`` is the number of bits of m
(0 for m = 0).

6.2 Accumulation
----------------

Samples are 12-bit. The product of two samples needs 25 bits (``|x|^2`` reaches
2^23), and a sum of 12 products fits 32 bits, so statistics entries are
exact and never saturate. The first vector of a subband writes its products
without reading.

6.3 Normalization
-----------------

At the end of a subband, m is the OR of the magnitude codes of the real and
imaginary parts of all 392 entries, and the subband's exponent is
``e = max(0, bitlen(m) - 15)``. Every entry is then ``Rn = sat(rnd(R, e), 16)``
and ``Pn = sat(rnd(P, e), 16)``, worth ``2^-15`` of full scale a unit.

6.4 Load and formats
--------------------

The load λ is the 16-bit ``LOAD`` value captured with the subband's first
vector, in the same units as Rn, at least 256. Its shift is the smallest
``s >= 0`` with ``λ x 4^s >= 2^15``, so s lies between 0 and 4. The factor W reaches
λ^-1/2 and R^-1 reaches λ^-1, so W carries s integer bits and R^-1 carries
2s.

==================  ========  ==============================  ==============================
Quantity            Width     Value of one unit               Range
==================  ========  ==============================  ==============================
Rn, Pn              16        2^-15                           [-1, 1)
Factorization acc   40        2^-28                           .
L (off-diagonal)    16        2^-14                           [-2, 2)
Pivot d             40        2^-28                           .
rs (``1/L[j][j]``)  16        2^(s-15)                        [0, 2^s)
W (off-diagonal)    16        2^(s-15)                        [-2^s, 2^s)
R^-1                16        2^(2s-15)                       [-2^2s, 2^2s)
C in COEF           32        2^(2s-22)                       .
C at egress         16        2^X                             .
==================  ========  ==============================  ==============================

6.5 Factorization
-----------------

For ``i = 0..15`` and ``j = 0..i-1``:

* ``a = (Rn[i][j] << 13) - sum_{k<j} L[i][k] conj(L[j][k])``
* ``t = sat(rnd(a, 14), 16)``
* ``L[i][j] = sat(rnd(t x rs[j], 15 - s), 16)``

and for the diagonal:

* ``d = (Rn[i][i].re << 13) + (λ << 13) - sum_{k<i} (L[i][k].re^2 + L[i][k].im^2)``

The sums are exact in 40 bits, so the order of their terms is free. The
load is added in 40 bits, so it never saturates.

6.6 Pivot
---------

* ``q16 = rnd(d, 12)`` (units of 2^-16).
* If ``q16 <= 2λ``, q16 is replaced by 2λ and the subband's ``pivot_floor``
  flag is set. The floor is the load itself in value, which an exact pivot
  never goes below, so only rounding in a rank-deficient subband reaches it.
* ``q16`` is written as ``m x 4^u`` with ``2^16 <= m < 2^18`` and u an integer.
* The table index is ``(m - 2^16) >> 10`` for ``m < 2^17``, else
  ``64 + ((m - 2^17) >> 11)``. Entry k holds
  ``y0 = min(65535, round(2^16 / sqrt(c)))`` where c is the centre of its
  segment, ``1 + (k + 0.5) / 64`` for k < 64, else ``2 + (k - 63.5) / 32``,
  rounded to nearest with ties away from zero.
* Newton step: ``y2 = rnd(y0 x y0, 16)``, ``v = rnd(m x y2, 16)``,
  ``y1 = min(65535, rnd(y0 x (3 x 2^16 - v), 17))``.
* ``rs = sat(rnd(y1, 1 + s + u), 16)`` when ``1 + s + u >= 0``, else
  ``sat(y1 << -(1 + s + u), 16)``.

The rs of a pivot must be usable by the next column at most 12 cycles after
the pivot's final accumulation.

6.7 Triangular inversion
------------------------

W is lower triangular with ``W[i][i] = rs[i]``. For ``i = 1..15`` and
``j = 0..i-1``, with ``W[j][j] = rs[j]`` in the sum:

* ``a = sum_{k=j}^{i-1} L[i][k] x W[k][j]``
* ``t = sat(rnd(a, 15), 16)``
* ``W[i][j] = sat(rnd(-(t x rs[i]), 14 - s), 16)``

6.8 Inverse formation
---------------------

For ``0 <= i <= j <= 15``, with the diagonal of W in the sum:

* ``a = sum_{k=j}^{15} conj(W[k][i]) x W[k][j]``
* ``Ri[i][j] = sat(rnd(a, 15), 16)``, and ``Ri[j][i] = conj(Ri[i][j])`` with its
  negated imaginary part saturated to 16 bits.

The diagonal is real, and its imaginary part is zero.

The subband's ``inverse_saturated`` flag is set when the saturation
``sat(rnd(a, 15), 16)`` clamps the real or the imaginary part of any entry
``Ri[i][j]`` with ``i <= j``, that is when a part of ``rnd(a, 15)`` lies outside
-32,768 to 32,767. The saturation of the mirrored entry's negated imaginary
part is left out. It could act only on an imaginary part of -32,768, and
R^-1 is Hermitian with off-diagonal parts far below full scale, so it never
does. The flag is carried to the trailer as bit 1 of its flags (interface
document, section 3.2), from release 1.3 on.

R^-1 reaches λ^-1, and λ^-1 is the top of its range, 2^2s, exactly when
``λ x 4^s = 2^15``. At the loads 32,768, 8,192, 2,048 and 512 (s = 0 to 3) a
diagonal entry of R^-1 can therefore clamp. This happens when normalization
rounds a weak port's power to 0 or 1 while its cross terms with strong ports
stay near 100 to 200. The rounded Rn then leaves that port's Schur complement
at or just above the load, and its diagonal entry of R^-1 at λ^-1 or more.
A quiet subband does not clamp: there rs saturates at 32,767 (section 6.6),
``pivot_floor`` is set, and the diagonal of R^-1 comes out at 32,766.
``Ri[15][15]`` is ``rnd(rs[15]^2, 15)`` alone, at most 32,766, so the last
entry in the tile's order that can clamp is ``Ri[14][14]``.

The examples below were computed with the model at a load of 8,192 (s = 1).
Transmit ports 1 to 15 carry the sample (-2048, -2048) in all 12 vectors,
port 0 carries (-A, -A), and the receive samples are zero, so the exponent e
is 12 and ``Rn[1][1]`` is 24,576.

================  ============  ============  ===============  ============  ===============  =====================  =====
Subband           ``Rn[0][0]``  ``Rn[1][0]``  ``rnd(a, 15)``   ``Ri[0][0]``  ``pivot_floor``  ``inverse_saturated``  Flags
                                              of ``Ri[0][0]``
================  ============  ============  ===============  ============  ===============  =====================  =====
A = 13            1             156           32,768           32,767        0                1                      0x2
A = 9             0             108           32,768           32,767        1                1                      0x3
Quiet (all zero)  0             0             32,766           32,766        1                0                      0x1
================  ============  ============  ===============  ============  ===============  =====================  =====

With A = 13 the first pivot stays above the floor (q16 is 16,386 against 2λ
= 16,384), and with A = 9 it is floored. None of the ten bench cases of
release 1.2 sets ``inverse_saturated``.

6.9 Coefficients
----------------

* ``a = sum_{j=0}^{15} Ri[i][j] x Pn[j][k]`` (a plain complex product)
* ``c32[i][k] = sat(rnd(a, 8), 32)``, written to COEF.
* f is found from the OR of the magnitude codes of all 512 parts of c32 as
  ``f = max(0, bitlen(m) - 15)``.
* At egress, ``c = sat(rnd(c32, f), 16)`` and the output exponent is
  ``X = f + 2s - 22``.

The input exponent e scales R and P alike and cancels, so it does not reach
X.

6.10 Accuracy and the minimum load
----------------------------------

The minimum load follows from the 16-bit formats. R^-1 carries 2s integer
bits, so its resolution is ``2^(2s-15)``, and at small loads the entries that
shape C lose most of their fraction bits. The model compares C with a
floating-point solve of the same Rn, Pn and load (``python3 model/sie_model.py
--report``, 100 random subbands a load).

=========  ===  ==============  =============  ================
Load       s    Mean error      Worst error    Bound
=========  ===  ==============  =============  ================
32         5    0.40            0.66           0.50
256        4    0.030           0.052          0.063
1024       3    0.0053          0.0072         0.016
32768      0    0.00021         0.00025        0.00052
=========  ===  ==============  =============  ================

The error is the relative Frobenius norm of the difference, and the bound is
``(1 + 16 x 2^15 / λ) x 2^-15``, the worst condition number of ``Rn + λ I``
times the resolution of Rn. A load of 32 exceeds it, so the minimum load is
256 (2^-7 of full scale). The row for 32 was computed with the minimum
lowered for that run.

7. Unit channels
================

Units meet over the channels below, all on clk_core. A stream moves one
item at a rising edge where valid and ready are both high. A request
channel to a memory owner moves one request where valid and ready are both
high, and the owner returns read data exactly two cycles later with a
one-cycle ``*_rdata_valid`` (one cycle in the SRAM, one in its output
register). An owner serves its own accesses first and a client's request in
a cycle that its port has kept free, deciding one cycle ahead so that ready
comes from a register, and never starves a client for more than 64 cycles.

7.1 Sequencer to the solve side
-------------------------------

``sie_sequencer`` hands a full bank to the solve side with ``solve_start``,
a one-cycle pulse, and holds the solve bank's metadata from that pulse to
the next one. The normalizer answers with ``solve_release``, a one-cycle
pulse once it will read the bank no more. ``solve_bank`` selects the bank
whose solve-side port the normalizer drives.

=======================  =====  ===========  ===========================================
Signal                   Width  Direction    Meaning
=======================  =====  ===========  ===========================================
``solve_start``          1      seq to nrm   Bank handed over, metadata valid
``solve_bank``           1      seq to top   Bank on the solve side
``solve_release``        1      nrm to seq   Bank free for accumulation
``meta_index[2]``        12     seq to all   Subband index of A and B
``meta_load[2]``         16     seq to all   Load λ of A and B
``meta_shift[2]``        3      seq to all   Shift s of A and B
``meta_exponent[2]``     5      seq to nrm   Exponent e of A and B
=======================  =====  ===========  ===========================================

7.2 Solve-side port of the statistics banks
-------------------------------------------

The normalizer drives the solve-side port of the bank that ``solve_bank``
selects. Both memories can be read in one cycle. The bank registers every
request, from either side, before it reaches the memories, so a solve-side
read takes place in the cycle after its request and its data is in
``solve_data`` three cycles after the request. The accumulate side
requests its reads and writes one cycle ahead of their memory cycle in
the same way.

==========================  =====  ===================================================
Signal                      Width  Meaning
==========================  =====  ===================================================
``solve_read[2]``           1      Request a read of mem0, mem1
``solve_address[2]``        8      Address in mem0, mem1
``solve_data[2]``           128    Registered read data, three cycles after the request
==========================  =====  ===================================================

7.3 Normalizer streams
----------------------

===================  =====  ============  ===========================================================
Stream               Width  Direction     Items, in order
===================  =====  ============  ===========================================================
``r``                32     nrm to tile   Rn_A entries 0 to 135, then Rn_B entries 0 to 135
``pa``               64     nrm to mult   Words ``{Pn_A[j][2p+1], Pn_A[j][2p]}``, for p = 0..7, j = 0..15
``pbw``              64+7   nrm to tile   The same words of Pn_B, written to FACTOR at ``128 + 16p + j``
===================  =====  ============  ===========================================================

The three streams run independently, so a stalled one never holds the
others. ``pbw`` starts only while ``pb_free`` is high, and the normalizer
pulses ``pb_commit`` once its last word has been written.

7.4 FACTOR, INVERSE and COEF clients
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Direction
     - Meaning
   * - ``pbw_valid/ready/address/data``
     - nrm to tile
     - Write of a P_B word into FACTOR
   * - ``pbr_valid/ready/address``
     - mult to tile
     - Read of a P_B word from FACTOR (address 0 to 127)
   * - ``pbr_rdata_valid/rdata``
     - tile to mult
     - Its data, two cycles after the request
   * - ``pb_free``
     - mult to nrm
     - The P_B region may be written
   * - ``pb_commit``
     - nrm to mult
     - The P_B region holds the solve's P_B
   * - ``inv_valid/ready/address/data``
     - tile to mult
     - Write of an R^-1 word into INVERSE
   * - ``inv_commit``, ``inv_commit_sel``
     - tile to mult
     - Region A (0) or B (1) is complete
   * - ``inv_commit_floor``
     - tile to mult
     - The subband's ``pivot_floor`` flag, with the commit
   * - ``inv_commit_saturated``
     - tile to mult
     - The subband's ``inverse_saturated`` flag, with the commit (release 1.3 and later)
   * - ``inv_commit_cycles``
     - tile to mult
     - The subband's tile cycles (16, saturating), with the commit
   * - ``inv_free[2]``
     - mult to tile
     - Region A, B may be written
   * - ``coef_valid/ready/address``
     - egr to mult
     - Read of a COEF word
   * - ``coef_rdata_valid/rdata``
     - mult to egr
     - Its data, two cycles after the request
   * - ``coef_commit``
     - mult to egr
     - A subband's 256 words are in COEF
   * - ``coef_index``, ``coef_exponent``, ``coef_flags``, ``coef_cycles``
     - mult to egr
     - Its index (12), f (5), flags (16), tile cycles (16), with the commit
   * - ``coef_freed``
     - egr to mult
     - Count of words of the packet being sent that egress has read (0 to 256)

The multiply array writes COEF word n of the next subband only while
``coef_freed > n``, and never earlier than two cycles after its own
``coef_commit``. Egress takes every commit in the cycle of the pulse and
sets ``coef_freed`` to 0 in the next cycle. It sets ``coef_freed`` to 256 once
every word of the packet has been read or the packet has been cut, and it
is 256 after reset. ``coef_exponent``
is f, and egress forms ``X = f + 2s - 22`` with the s of that subband, which
it receives as ``coef_shift`` (3) with the commit.

7.5 Scan and clock gating
-------------------------

Every unit that holds a clock gate has an input ``scan_en``, which drives
the gate's test enable. The top ties ``scan_out`` low in the RTL. The flow
replaces every flop by a scan flop and stitches the twelve chains.

8. Clocks, resets and modes
===========================

The block has two asynchronous clocks and two synchronous resets.

==============  =============  ==============  ============================  ===========================================
Clock           Period (func)  Period (shift)  Setup / hold uncertainty      Domain
==============  =============  ==============  ============================  ===========================================
``clk_core``    889 ps         5.0 ns          27 / 8 ps                     Everything but the egress read side
``clk_fabric``  2.0 ns         5.0 ns          60 / 8 ps                     Egress FIFO read side and output register
==============  =============  ==============  ============================  ===========================================

Each domain's logic is reset by its reset input registered once in the top.
The only crossings are the egress FIFO (Gray pointers through ``sie_sync``,
data words held in flops written by clk_core) and the reset handshake. They
are bounded by ``set_max_delay`` of one clk_core period with
``-ignore_clock_latency`` and a false hold path, never by clock groups.

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held
at 1, both clocks at 5.0 ns). Timing is signed off at SS (0.63 V, 100 C)
and FF (0.77 V, 0 C) with 5% OCV on cells and nets and 10% on the SRAMs,
whose views are typical only. Port budgets count from the mean clock
arrival at the registers.

9. Floorplan
============

The outline follows from the synthesis at 54% utilization, counted as all
instance area (standard cells at the size of their scan flops, and SRAMs)
over core area, with an aspect ratio of 1.5. The floorplan script computes
it from the synthesis. The RTL was frozen at commit ``01e2037``, and with it
the outline below, which ``scripts/check_floorplan.tcl`` holds every
database to in CI. A later RTL change needs a reason from a report, a
review finding or a failing test, and may not grow the outline. The one
change since, at commit ``d061446``, removed registers that held the same
next state as another register, for the reason given in the record of run 016.

The frozen outline is given in the following table.

========  ==========  ===========  ==========  ==============================
Outline   Width (um)  Height (um)  Area (um2)  Lower left and upper right (um)
========  ==========  ===========  ==========  ==============================
Die       254.07      170.91       43,423.1    (0, 0) and (254.07, 170.91)
Core      249.75      166.59       41,605.9    (2.16, 2.16) and (251.91, 168.75)
========  ==========  ===========  ==========  ==============================

The standard cells are twice the plan's estimate (run 001 gives the
reasons), so the die is 26% wider and taller than planned.

==========================  ===================  ==============================
Quantity                    Plan estimate        Current synthesis (run 004)
==========================  ===================  ==============================
Standard cells with scan    7,000 um2            14,734 um2
SRAMs                       7,725 um2            7,725 um2
Core                        202 x 135 um         249.75 x 166.59 um
Die                         .                    254.07 x 170.91 um
==========================  ===================  ==============================

The core sits 2.16 um inside the die on every side. Data flows west to
east. The north row holds, west to east, bank 0 and bank 1 as facing pairs
(mem0 turned MY and mem1 in R0, so that both pin edges face the bank's pin
channel), then FACTOR and INVERSE, both turned MY so that their pins face
east toward the tile channel and the multiply lanes. The four channels
between them are of equal width (32.4 um with this outline), and neighbouring
macro backs share their 5 um halos. COEF stands against the east edge below
INVERSE, with its pins facing west toward the egress. Macro bottoms lie on a
2.16 um grid, where rows and M4 tracks line up with the SRAM pins.

The ingress pins are on the west edge below the north row, the egress pins
on the east edge below COEF, and the clock, reset and scan pins within
20 um of the centre of the south edge.

Slice regions
-------------

The registers of each accumulator lane, each multiply lane and the
Cholesky column store are placed as bit-ordered slices before global
placement (``flow/slices.tcl``). Each slice is a fixed array of flops; the
script writes one region (``dbRegion``) around every sliced register, and
the placer then fills the logic between the flops. The regions follow the
data flow of the three units:

=================  ==================================  ===============================  ==============================================
Slice              Registers, bit order                Place                            Data flow that sets the place
=================  ==================================  ===============================  ==============================================
Accumulator lane   ``product_re``, ``sum_re``,         Below the statistics row,        A lane reads an entry from a bank, adds the
(two)              ``sum_im``, ``product_im``; one     10 um under the macro bottoms,   product and writes the sum back into the same
                   column a register, bit i in row i,  spread evenly between the        bank: both banks' pin channels are equally
                   6 um between columns                bank 0 and bank 1 channels       near, and the sum's bits meet the SRAM data
                                                                                        pins in the order of its rows
Multiply lane      ``accumulator_re``,                 In front of INVERSE's pin        The lanes multiply rows of R^-1 read from
(two)              ``accumulator_im``; 40-bit          edge, 10 um off the macro        INVERSE by their P column and accumulate; the
                   columns, 8 um apart, stacked to     (room for the pins' hold         accumulators' rounded results go to COEF below
                   at most 16 um of width, lanes 4 um  buffers)                         INVERSE
                   apart
Column store       64 words of 32 bits (16 entries     Centred below FACTOR's pin       The store is filled from FACTOR reads and
(Cholesky tile)    x 4 slots, entries of a slot next   edge, 10 um under the macro      from the tile's results, and a read selects a
                   to each other); one word a row,                                      whole slot: lying on its side, the read
                   bit i of every word in column i,                                     multiplexers line up in columns on the
                   1.62 um bit pitch, two free rows                                     vertical layers (run 010)
                   between words
=================  ==================================  ===============================  ==============================================

The column store first had one free row between words. Its 5 um bins then
held 80 to 89% of cells and up to 19.8 pins per um2, against a block mean
of 49% and 12.8 pins per um2 at global route, and the router's markers
gathered there (run 017). It now has two free rows, which take the flops'
share of the store from about 43% to 29%. Where a tap cell or a macro halo
takes a slice's place, the column moves by up to 5 um. The regions bind no
tool: the flops are fixed, and ``scripts/slice_report.tcl`` reads every
sliced register back against its region on the final database (``make
slice-report``).

Spare cells
-----------

Spare cells in the base layers let a late change of function be made in
metal alone. They are grouped in clusters, each of the same 17 cells, whose
functions are those that the synthesized netlist uses most. The mix is given
in the following table, with the use of each function in the netlist of run
021.

==========  =======================  =====  =================================
Name        Cell                     Tie    Instances of the function in the
                                            synthesized netlist
==========  =======================  =====  =================================
``inv1``    ``INVx1_ASAP7_75t_R``    low    8,976
``inv2``    ``INVx2_ASAP7_75t_R``    low    63
``buf2``    ``BUFx2_ASAP7_75t_R``    low    8,972
``buf3``    ``BUFx3_ASAP7_75t_R``    low    590
``nand2``   ``NAND2x1_ASAP7_75t_R``  high   7,966
``nor2``    ``NOR2x1_ASAP7_75t_R``   high   4,232
``and2``    ``AND2x2_ASAP7_75t_R``   high   6,212
``or2``     ``OR2x2_ASAP7_75t_R``    high   1,628
``xor2``    ``XOR2x2_ASAP7_75t_R``   low    2,512
``xnor2``   ``XNOR2x2_ASAP7_75t_R``  low    6,513
``aoi21``   ``AOI21x1_ASAP7_75t_R``  high   3,050
``oai21``   ``OAI21x1_ASAP7_75t_R``  high   888
``ao22``    ``AO22x1_ASAP7_75t_R``   high   676 (2:1 select with ``inv1``)
``flop0``,  ``SDFHx1_ASAP7_75t_L``   low    14,908 (the scan swap's flop)
``flop1``
``tiehi``   ``TIEHIx1_ASAP7_75t_R``  .      .
``tielo``   ``TIELOx1_ASAP7_75t_R``  .      .
==========  =======================  =====  =================================

The kit has no 2:1 multiplexer, so ``ao22`` with ``inv1`` on the select
stands in for one. Gates are RVT, the netlist's usual flavour, since a metal
change cannot alter a threshold voltage. One cluster takes 7.83 um of row
(2.11 um2).

Every input of a spare, the flops' clock pins included, is tied to its own
cluster's tie cells: 16 inputs to ``tielo`` and 18 to ``tiehi``. Every output
is left open. Instances are named ``spare_c<NN>_<name>`` and their tie nets
``spare_c<NN>_lo`` and ``spare_c<NN>_hi``. Scripts and the chip's ECO work
find the spares by the prefix ``spare_``, and the scan, setup and floorplan
checks leave that prefix out and nothing else.

Spare gates, tie cells and tie nets are ``dont_touch``, so no repair uses,
resizes or removes them. OpenROAD's ``global_connect`` skips a
``dont_touch`` instance (ODB-0383), so the insertion joins the spares'
supplies before it sets the flag. A ``dont_touch`` flop stops the clock tree
builder (ODB-0370), so the spare flops carry no flag. They are kept out of
repair because their tied clock and data pins give them no timing arc, their
placement is locked, and every ``SDF*`` cell is on the flow's dont-use
list. They are neither clock-tree sinks nor on a scan chain.

The clusters lie on a square grid over the standard-cell area. Every logic
cell must have a cluster centre within 25 um (Manhattan distance). In open
rows a square grid of pitch p reaches every point within p, at the centre
of a square. The rows between the north row's SRAMs are the binding case.
Each pin channel is 32.37 um between macros and 22.37 um between their halos,
and a grid column must run down its centre, since a column in a halo leaves
the channel's far side up to 32 um from a cluster. The centres of the channels
of bank 0 and bank 1 lie 75.82 um apart, so the pitch is a quarter of that,
18.954 um. The columns stand at 16.109 + k x 18.954 um, and those at 35.063,
110.879 and 186.695 um run down the three pin channels of the north row. The
farthest cell in a channel is then 11.19 um across and 9.48 um along it
(20.67 um). The rows stand at 9.639 + k x 18.954 um, centred on the core.

A grid point within 7 um (x) or 6.5 um (y) of a macro, that is its 5 um halo
and half a cluster of two or more rows, moves up to half a pitch to the
nearest free point, or is dropped. Of 13 columns and 9 rows (117 points), 88
remain. The farthest standard-cell site from a grid point lies at the core's
west edge, 13.95 um west of the first column and 9.48 um between two rows,
23.43 um in all. The column store's
region holds nine clusters in its free rows: six on the columns at 167.741
and 186.695 um, and three of the column at 148.787 um, two of which move 2 um
east out of bank 1's halo. Its centre lies 11 um from the nearest, so its
cells meet the same bound.

A spare goes to the nearest free run of sites to its grid point, so a
cluster spreads over a few rows and about 6 um. The bound is therefore also
checked to the nearest spare of each of ``inv1``, ``nand2``, ``ao22`` and
``flop0``. On run 021's global placement with the spares inserted and
legalized (a trial of the script, not a flow run), the largest distance was
22.11 um to a cluster centre and 23.33 um to a spare flop.

==========================================  ======================
Quantity                                    Value
==========================================  ======================
Grid pitch                                  18.954 um
Clusters                                    88
Spare cells                                 1,496 (88 x 17)
Spare cell area                             186.0 um2
Share of the placed cells of run 021        1.4% of 107,286
Utilization after insertion, estimate       56.4% (55.92% in run 021)
Largest distance to a grid point            23.43 um (bound 25 um)
==========================================  ======================

``flow/spares.tcl`` inserts the clusters after global placement and before
scan stitching, in the step that writes ``3_1_global_place.odb``. It builds
one index of taken sites from every placed cell, macro halo and blockage,
and puts each spare on the nearest run of free sites to its grid point. The
outline does not change. ``scripts/check_floorplan.tcl`` holds the placed
database to the 88 clusters and their mix, and ``make spares``
(``scripts/spares.py``) reports each cluster and checks the connections, the
flags and the distance bound on the final database.

10. Power grid, clock tree, scan and threshold voltages
=======================================================

Signal routing uses M1 to M7, and M8 and M9 belong to the chip. The grid has
M1 and M2 followpins, M5 straps (0.12 um, 5.4 um pitch), M6 straps
(0.288 um, 5.4 um pitch) and M7 straps (0.544 um, 10.8 um pitch), which are
the block's supply pins. The SRAMs' M4 supply rails are joined by the M5
straps. The M6 to M7 vias use a cut pitch of 0.078 um.

Each clock gets its own tree from its south pin, and the SRAM clock pins
hang on the register tree. Clock gates are instances of ``sie_clock_gate``.

Every flop is a scan flop. Twelve chains run from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 10 hold the clk_core flops, balanced to within
one flop, and chain 11 holds the clk_fabric flops. No chain mixes domains
or ends on a synchronizer's first stage. The ASAP7 scan flop drives QN only,
so each stage inverts, and a chain of odd length returns its input
inverted. In shift mode the SRAM chip enables are held off.

Cells are LVT, RVT and SLVT, with SLVT on at most 35% of cells.
