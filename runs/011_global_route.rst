..
   ------------------------------------------------------------------
   011_global_route.rst   Global routing of the run 009 placement
   ------------------------------------------------------------------

Run 011: global routing and repair
==================================

``make grt`` ran ``flow/grt.tcl`` on the clock-tree database of run 009 at
twelve threads, in 29 min 48 s and 3.9 GB. The stage first gives each SRAM
its clock buffer (``flow/sram_clocks.tcl``), then runs pin access (7 min),
global routing with at most ten congestion iterations, and repair on the
global-route parasitics.

Against the short trials of runs 008 to 010, which stopped after two
congestion iterations, the full run removed every overflow in its extra
iterations (5 minutes)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        912895   359621      39.39%        0 /  0 /  0
    M3       1231707   440998      35.80%        0 /  0 /  0
    M4        944192   218216      23.11%        0 /  0 /  0
    Total    5495240  1287426      23.43%        0 /  0 /  0

So detailed routing started from this placement, and the transposed store
of run 010 stays the first change for the next pass, where it should
shorten the router's work in the tile.

On global-route parasitics setup started at -147.4 ps on 435 endpoints,
the worst on the FACTOR SRAM's write data, and repair reached +9.7 ps with
71 buffers, 313 resized cells and 3 clones. Hold repair found 429
endpoints (worst -9.9 ps, on scan inputs) and added 421 buffers. The stage
ended with::

    clk_core   setup at SS   +9.11 ps   u_chol_tile/operand_b[25]$_SDFF_PN0_/D
    clk_fabric setup at SS   +482.13 ps
    clk_core   hold at FF    +6.64 ps   u_chol_tile/u_pivot/scaled_re[29]$_DFF_P_/SI
    clk_fabric hold at FF    +10.28 ps
    Design area 23492 um^2 56% utilization.
