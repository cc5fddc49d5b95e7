..
   ------------------------------------------------------------------
   005_repair_margin.rst   Setup margin for legalization in repair
   ------------------------------------------------------------------

Run 005: repair with a margin for legal placement
=================================================

Run 004 closed the estimate in ``repair_timing`` (+0.7 ps) and lost 43 ps
in legal placement, on a path that starts at a weak ``SDFHx1`` scan flop
that repair had no reason to size up. Placement is now split into its own
stage (``flow/place.tcl``, ending with the stitched global placement) and a
repair stage (``flow/repair.tcl``), so repair was rerun alone from the
globally placed database of run 004. Two changes were tried in turn, each
in a folder of its own:

* ``build/flow-c``: scan flops may be sized within their family (sliced
  registers are held). Same result as run 004, -42.6 ps, because repair still
  stopped at a positive estimate.
* ``build/flow-d``: repair keeps 40 ps of setup margin, and a second
  ``repair_timing`` round follows legal placement::

      final | 0 | 132 | 7 | 1 | 11 | +0.0% | 40.920 | 0.0 | 0.0 | 0 | u_mult_array/u_lane0/column_sum[16]$_DFF_...
      clk_core at SS: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints

==============================  ==========  ==========
Group                           Run 004     Run 005
==============================  ==========  ==========
Ingress                         +160.7 ps   +161.0 ps
Vector register to lanes        +127.2 ps   +125.3 ps
Accumulator lanes               +268.1 ps   +266.4 ps
Statistics read-modify-write    +433.8 ps   +432.9 ps
SRAM reads                      +520.5 ps   +520.7 ps
Tile                            +4.7 ps     +15.4 ps
Pivot                           +112.4 ps   +112.1 ps
Multiply lanes                  -42.6 ps    +8.9 ps
Egress                          +130.1 ps   +129.3 ps
==============================  ==========  ==========

Cell and area figures are those of run 004 to within one cell. After repair
the placed netlist has 16.7% SLVT cells (``scripts/vt_share.py`` on a netlist
written from the placed database). ``scripts/check_floorplan.tcl`` and
``scripts/slice_report.tcl`` pass on it. Timing is with ideal clocks and
estimated wires, so the clock tree and routing will move it.
