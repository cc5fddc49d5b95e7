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
