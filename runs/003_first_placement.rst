..
   ------------------------------------------------------------------
   003_first_placement.rst   First placed timing and its causes
   ------------------------------------------------------------------

Run 003: first placement
========================

The netlist of run 001 (ACC_LANES 2) went through floorplan, power grid,
scan swap, global placement (not timing driven, because the timing-driven
placer had not finished its first iteration after 20 minutes), scan
stitching, ``repair_design``, ``repair_timing -setup`` and legal placement.
Timing is at SS with scan flops, clock gates, 5% OCV and the uncertainty
in, with ideal clocks.

The floorplan came out at a core of 253.6 x 169.0 um (54.3% utilization by
the plan's definition, 52.0% cell density outside the halos), with 33 um
macro channels. ``repair_timing`` ended with ``Unable to repair all setup
violations``::

    0*  | ... | -981.161 | -326969.2 | -2229600.2 | 4636 | u_chol_tile/g_slot[1].g_entry[8].column_store[28]$_DFF_P_/D
    final | ... | -327.437 | -188838.8 | -1059747.4 | 4546 | u_chol_tile/operand_init_re[15]$_SDFF_PN0_/D
    clk_core at SS: WNS -339.5 ps, TNS -1077936.0 ps, 4561 failing endpoints

The worst path of each group after repair:

==============================  =========  ================================================
Group                           Slack      Path
==============================  =========  ================================================
Ingress                         +135.6 ps  ``rst_core_n`` to ``in_ready``
Vector register to lanes        +178.0 ps  .
Accumulator lanes               -99.9 ps   ``product_re`` to ``sum_re``
Statistics read-modify-write    -111.8 ps  ``u_mult_array/pb_free`` to ``u_stat1_mem1``
SRAM reads                      +536.3 ps  .
Tile and pivot                  -339.5 ps  ``result_value`` to ``u_pivot/scaled_re``
Multiply lanes                  -317.3 ps  ``inverse_re`` to ``product_re_re``
Egress                          +190.5 ps  core side
==============================  =========  ================================================

Diagnosis. Every miss was a pipeline stage that held a 16 x 16 multiply and
an add, a rounding with saturation and a register-file write, or an SRAM
request assembled from control logic in the same cycle. Placement cannot
recover such paths, so each went back to the RTL, measured on the
synthesized netlist of each unit with a target of +150 ps before placement:

* Tile and pivot: the write-back scale's rounding is registered ahead of
  the column store, every multiplier is Booth-coded and reduced to
  carry-save words in one stage and added in the next, and the walker's
  term decode is registered. Worst unplaced slack rose from -341 to
  +225 ps, at 79 more tile cycles a subband (2,258).
* Multiply lanes: each lane holds its own copy of the R^-1 word, and the
  complex product uses three two-stage Booth multipliers. -212 to +196 ps.
* Accumulator lanes and statistics banks: each lane registers its read
  word, the products are Booth-coded, and the bank drives the SRAM pins from
  registers. -59 to +392 ps.
* Normalizer: the FACTOR client readies come from registers, and its read
  requests and ``pb_free`` are registered. -165 to +331 ps.

The bench passed after each change. The next placement (run 004) measures
the result.
