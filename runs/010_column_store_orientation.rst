..
   ------------------------------------------------------------------
   010_column_store_orientation.rst   Column store layout and congestion
   ------------------------------------------------------------------

Run 010: column store layout against routing congestion
=======================================================

The congestion report of run 009 names, in its hot cells, the column-store
flops' outputs and the read multiplexers behind them. Their nets are wide
and flat (for example 37 x 1.3 um and 29 x 0.3 um). The store reads a whole
slot of 16 words at once (1,024 bits for ``a_row`` and ``b_row``), and with
bit i of every word in one row the multiplexers for bit i line up along that
row, so their wiring runs on the horizontal layers M2 and M4, which were
already the fuller ones (M3, M5 and M7 are vertical).

Four layouts were compared from the same power-grid database, with the
same placement settings but without timing-driven placement, and a short
global route with two congestion iterations (``build/xp-*``).

=====================================================  =========  =====  =====  =====
Column store layout                                     Overflow   M2     M4     M6
=====================================================  =========  =====  =====  =====
Words in columns, 3.24 um pitch (as run 009)            698        523    124    50
As above, tile cells padded by one site on each side    730        566    115    46
As above, words ordered entry-major                     829        651    111    63
Words in rows, bit i in column i, entry-major           69         3      65     1
=====================================================  =========  =====  =====  =====

With the store transposed (bit i of every word in column i at a 1.62 um
pitch, one word every second row, entry-major so that the four slots of an
entry are neighbours) the multiplexers line up in columns and use the
vertical layers, and overflow fell from 698 to 69. What remains lies at the
mouths of the channels below the statistics SRAMs (x 50 to 90 um, y 100 um),
on their read-data nets. A global route with ``-use_cugr`` on the run 009
placement was no better (2,017 wire overflow).

The transposed store is not in the flow yet, because the routed run of this
pass was already under way on the placement of run 009. The change to
``flow/slices.tcl`` is committed on the branch ``transposed`` (a new
``place_row`` and the store section), where a timing-driven placement was
started and then stopped to leave the cores to detailed routing. It is the
first change for the next pass, together with soft blockages over the SRAM
channel mouths.
