..
   ------------------------------------------------------------------
   index.rst   Table of implementation runs of sie
   ------------------------------------------------------------------

==========================================
Heerlen-SIE runs
==========================================

Every run of the flow that decided something is listed below, with a
record of its own. Timing is clk_core at SS (889 ps) with scan flops, clock
gates, 5% OCV and the uncertainty in, with ideal clocks up to placement and
the built tree from run 006 on. Hold is at FF. Area is the standard-cell area, SRAMs excluded, with scan flops
from run 003 on. A dot marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 12 14 8 10 8 12

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - First RTL, 2 and 1 lanes
     - Synthesis
     - .
     - .
     - .
     - .
     - .
     - 13,782 / 12,877
   * - 002
     - First RTL, three settings
     - Synthesis
     - -318 (ideal wires)
     - .
     - .
     - .
     - .
     - .
   * - 003
     - First RTL
     - Placement
     - -339.5
     - -1,077,936
     - .
     - .
     - .
     - 15,431
   * - 004
     - RTL after the timing fixes
     - Placement
     - -42.6
     - -58.9
     - .
     - .
     - .
     - 14,726
   * - 005
     - As run 004
     - Placement
     - +8.8
     - 0
     - .
     - .
     - .
     - 14,726
   * - 006
     - As run 004
     - Clock tree
     - -33.7
     - .
     - +10.0 (FF)
     - .
     - .
     - . (2.5% over run 005)
   * - 007
     - As run 004, on the run 006 placement
     - Clock tree (gates split)
     - +13.3
     - .
     - +8.5 (FF)
     - .
     - .
     - .
   * - 008
     - As run 004, on the run 006 tree
     - Global routing (stopped)
     - .
     - .
     - .
     - 601 after 2 iterations
     - .
     - .
   * - 009
     - Frozen RTL, store at 3.24 um
     - Clock tree
     - +32.4 placed, -10.2 after the tree
     - 0 placed
     - +3.1 (FF)
     - 656 (short trial)
     - .
     - 14,701 placed
   * - 010
     - Store layouts, trial placements
     - Global routing (trials)
     - .
     - .
     - .
     - 698 to 69
     - .
     - .
   * - 011
     - As run 009
     - Global routing
     - +9.1
     - 0
     - +6.6 (FF)
     - 0
     - .
     - 15,767 (23,492 with SRAMs)
   * - 012
     - As run 009
     - Detailed routing, first pass
     - .
     - .
     - .
     - 0
     - 37,305
     - .
   * - 013
     - As run 009
     - Final database, GDS, sign-off parts
     - -43.95 routed
     - -1,016
     - -4.87 (FF)
     - 0
     - 37,305
     - .
   * - 014
     - As run 009, store transposed
     - Final database, GDS, whole sign-off
     - +4.72 routed
     - 0
     - -1.65 (FF)
     - 0
     - 34,637
     - 15,848 (23,573 with SRAMs)
   * - 015
     - As run 014, rebuilt from empty
     - ECO, final database, GDS, whole sign-off
     - +3.70 routed
     - 0
     - +2.22 (FF)
     - 0
     - 29,587
     - 15,857 (23,582 with SRAMs)
   * - 016
     - As run 015
     - Detailed route, first pass repeated, stopped in the first repair iteration
     - .
     - .
     - .
     - 0
     - 29,587
     - 15,857
   * - 017
     - Copies removed from the RTL, chains by clock gate
     - Global route; detailed route stopped in its session
     - +3.29 (global route)
     - 0
     - +12.00 (FF, global route)
     - 0
     - 3,909 (first repair iteration)
     - 15,487 (23,212 with SRAMs)
   * - 018
     - Current RTL (``dc67a3d``), column store with two free rows
     - Detailed route to 0 violations, ECO, final, GDS
     - +20.42 (routed, extracted)
     - 0
     - +2.75 (FF, routed)
     - 0
     - 0 (router); none beyond a stock block (drc018b)
     - 15,484 (23,209 with SRAMs)
   * - 019
     - As run 018; ECO with the SDC after the SPEF, three threshold-voltage swaps
     - Clean rebuild, detailed route to 0 violations, ECO, final, GDS, views, sign-off
     - +29.8 (sign-off, SS)
     - 0
     - +1.1 (FF, sign-off)
     - 0
     - 0 (router); 0 beyond a stock block on 94 windows (``sie019``)
     - 15,484 (23,209 with SRAMs; 15,349 without taps at sign-off)
   * - 020
     - As run 019, from a clean clone
     - make signoff from an empty build folder, SIGNOFF PASS
     - +29.8 (sign-off, SS)
     - 0
     - +1.1 (FF, sign-off)
     - 0
     - 0 (router); 0 beyond a stock block on 94 windows
     - 15,484 (23,209 with SRAMs)
   * - 021
     - As run 019; parasitics before the SDC in every stage, hold margins by class at global route, slew margin 35%
     - Clock tree to final database, views, sign-off (``sie021``, ``sie021r``)
     - +38.1 (sign-off, SS)
     - 0
     - +7.65 (FF, sign-off)
     - 0
     - 0 (router); 0 beyond a stock block on 94 windows (``sie021``)
     - 15,543 (23,268 with SRAMs; 15,407 without taps at sign-off)
   * - 022
     - As run 021, from a clean clone beside the locked limits
     - make signoff from an empty build folder and HOME, SIGNOFF PASS, 29 checks
     - +38.1 (sign-off, SS)
     - 0
     - +7.65 (FF, sign-off)
     - 0
     - 0 (router); 0 beyond a stock block on 94 windows
     - 15,543 (23,268 with SRAMs)
   * - 023
     - As run 021, with 88 spare clusters (1,496 cells) inserted after global placement
     - Global route; router stopped after one minute for run 024
     - +31.27 (global route)
     - 0
     - +12.01 (global route)
     - 0
     - .
     - 23,447 (design area at global route)
   * - 024
     - As run 023, built in a clean clone beside the locked limits (release 1.2)
     - make signoff from an empty build folder and HOME; ``sie024`` (record) and ``sie024r`` (release), SIGNOFF PASS
     - +26.37 (sign-off, SS)
     - 0
     - +7.24 (FF, sign-off)
     - 0
     - 0 (router); 0 beyond a stock block on 94 windows (``sie024``)
     - 15,587 without taps at sign-off
   * - 025
     - Run 024's final database with two spare inverters wired into one net in metal alone
     - Changed nets routed, GDS, trial sign-off with ``[frozen]``
     - +26.41 (sign-off, SS)
     - 0
     - +7.24 (FF, sign-off)
     - .
     - 0 (router); 1 M3 corner-spacing marker in sign-off's routing check
     - 15,587
   * - 026
     - As run 025, routed in rounds with the router's checker and M3 keep-outs
     - Changed nets routed in two rounds, GDS, trial sign-off with ``[frozen]`` (``--record``), SIGNOFF PASS
     - +26.41 (sign-off, SS)
     - 0
     - +7.24 (FF, sign-off)
     - .
     - 0 (router); 0 in sign-off's routing check; 0 beyond a stock block on 94 windows
     - 15,587
   * - 027
     - Release 1.2's final GDS (run 024), DRC only, eight more seeds
     - ``signoff run --only drc --seed 2`` to ``9``, each PASS
     - .
     - .
     - .
     - .
     - 0 beyond a stock block on 321 distinct windows of 468
     - .
   * - 028
     - Release 1.2 rebuilt in a clean clone; release 1.3 change (flag bit 1) on its spares in metal alone
     - Patch, edit, three routing rounds, sign-off ``sie028`` (``--record``): SIGNOFF FAIL on setup only
     - -181.57 (sign-off, SS, functional)
     - 0
     - +7.24 (FF, sign-off)
     - .
     - 0 (router); 0 in sign-off's routing check; 0 beyond a stock block on 94 windows
     - 15,587
   * - 029
     - Release 1.3 change, second attempt: carries last on named spares, leaves by slack, spares by wire length
     - Patch, edit, four routing rounds; sign-off ``sie029`` (``--record``): SIGNOFF PASS
     - no miss (OpenSTA, routed, SS, functional)
     - 0
     - .
     - .
     - 0 (router); 0 markers on changed nets after round 4
     - .
   * - 030
     - Release 1.4: fabric-reset mend and the saturated flag in the RTL, new layout, spare inverter pair for hold on rst_core_n
     - Routed, ECO, metal-only change; sign-off ``sie030`` (``--record``): SIGNOFF PASS
     - +30.07 (sign-off, SS, functional)
     - 0
     - +6.59 (FF, sign-off)
     - 0
     - 0 (router); 0 in sign-off's routing check; 0 beyond a stock block on 94 windows
     - 15,707
   * - 031
     - Release 1.5: egress no longer counts a beat loaded before a core reset's clear, new layout, hold margin on the reset registers, spare inverter pair for hold on scan_in[6]
     - Routed, ECO, metal-only change; sign-off ``sie031`` (``--record``): SIGNOFF PASS
     - +28.57 (sign-off, SS, functional)
     - 0
     - +6.53 (FF, sign-off)
     - 0
     - 0 (router); 0 in sign-off's routing check; 0 beyond a stock block on 94 windows
     - 15,714
