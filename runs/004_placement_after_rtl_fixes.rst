..
   ------------------------------------------------------------------
   004_placement_after_rtl_fixes.rst   Placed timing after the RTL fixes
   ------------------------------------------------------------------

Run 004: placement after the RTL timing fixes
=============================================

The RTL of commit "Statistics SRAM pins from registers" was synthesized and
taken through the committed stages (``make place FLOW_BUILD=build/flow-b
THREADS=8``): floorplan, scan swap, power grid, slices, timing-driven
global placement, scan stitching, ``repair_design``, ``repair_timing
-setup`` and legal placement. Timing is at SS with scan flops, clock
gates, 5% OCV and the uncertainty in, with ideal clocks.

Synthesis gave 108,007 cells. The outline is computed from it: core
249.75 x 166.59 um, die 254.07 x 170.91 um, utilization 53.98% by the
plan's definition. Timing-driven global placement took two timing
iterations of about 15 minutes each. After ``repair_design`` the worst
path was -127 ps with 18 failing endpoints, where run 003 had -981 ps and
4,636::

    0*    | ... | -127.390 | -262.4 | -911.6 | 18 | u_mult_array/u_lane0/column_sum[15]$_DFF_P_/D
    final | ... |    0.695 |    0.0 |    0.0 |  0 | u_mult_array/u_lane0/column_sum[15]$_DFF_P_/D
    clk_core at SS: WNS -42.6 ps, TNS -58.9 ps, 6 failing endpoints

``repair_timing`` closed the estimate, and legal placement lost 43 ps on
the multiply lane. The worst path of each group after legal placement:

==============================  =========  ===========================================================
Group                           Slack      Path
==============================  =========  ===========================================================
Ingress                         +160.7 ps  ``skid_count`` to ``event_tag``
Vector register to lanes        +127.2 ps  ``head_select`` to ``u_acc_lane0/imaginary_b``
Accumulator lanes               +268.1 ps  ``imaginary_b`` to ``imaginary_rows``
Statistics read-modify-write    +433.8 ps  ``u_sequencer/write_data`` to ``u_stat0_mem0``
SRAM reads                      +520.5 ps  ``u_factor_mem`` to ``u_chol_tile/pbr_rdata``
Tile                            +4.7 ps    ``term_row`` to ``operand_b``
Pivot                           +112.4 ps  to ``u_pivot/floor_value``
Multiply lanes                  -42.6 ps   ``u_lane0/column_sum[15]`` to ``product_im_carry[28]``
Egress                          +130.1 ps  ``write_pointer`` to a FIFO word
==============================  =========  ===========================================================

The worst path starts at an ``SDFHx1`` scan flop whose output slews at
171 ps into 13 fF. Scan flops are on the don't-use list, so repair could
not size it up. The next run lets repair size scan flops within their own
family.

Placed cells: 108,623 instances, of which 7 SRAMs, 4,660 taps, 14,922
flops, 93 clock gates and 5,751 repair buffers, on 14,726 um2 of
standard-cell area. The twelve chains hold 1,348 or 1,349 clk_core flops
each (chains 0 to 10) and 90 clk_fabric flops (chain 11).
``scripts/check_floorplan.tcl`` and ``scripts/slice_report.tcl`` passed on
the placed database (13 sliced registers, all inside their regions). The
synthesized netlist has 22.8% SLVT cells (``scripts/vt_share.py``).

Not run: clock tree, routing and everything after them.
