..
   ------------------------------------------------------------------
   013_final_and_signoff.rst   Final database, GDS and sign-off parts
   ------------------------------------------------------------------

Run 013: final database, GDS and sign-off
=========================================

``make final`` ran the ECO stage and ``flow/final.tcl`` on the routed
database of run 012 in 10 minutes. Filler went into every gap, and the
database, DEF, netlist, SDC and SPEF were written. ``make gds`` streamed
the GDS with KLayout in under a minute (181 MB, the fakeram cells empty as
the kit has no layout for them).

The ECO stage read the wrong timing. ``extract_parasitics`` alone does not
annotate the timer, so the stage judged the block on ideal wires (setup
+89.9 ps, hold -15.7 ps), swapped nothing and passed the database on. The
final stage writes the SPEF and reads it back, and with those parasitics
the routed block gives::

    clk_core setup at SS   -43.95 ps   u_chol_tile/operand_a[31]$_SDFF_PP0_/D   TNS -1,015.95 ps
    clk_fabric setup at SS +589.27 ps
    clk_core hold at FF    -4.87 ps    u_mult_array/u_lane0/column_im_digits[9]$_DFF_P_/SI

The setup misses are the tile's operand registers, which the global-route
estimate had at +9.1 ps, and the hold misses are scan inputs. The ECO
stage now writes and reads the SPEF as well; its next round is the first
to act on these figures.

The sign-off command then ran in five parts side by side, each with
``--only`` and its own folder (``sie-a`` to ``sie-e``), beside the
function part that had run on the frozen RTL while the router worked
(``sie-function``: lock, design, size, bench, coverage and mutants pass).
Their results as far as they had come at landing are in the pending list
and the README.
