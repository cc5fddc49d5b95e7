..
   ------------------------------------------------------------------
   002_synthesis_settings.rst   Adder mapping and ABC at synthesis
   ------------------------------------------------------------------

Run 002: synthesis settings
===========================

Three synthesis settings were compared on the same RTL by the worst
clk_core slack at SS of the synthesized netlist (ideal wires, 889 ps, 27 ps
uncertainty, 5% derate).

====================================================  ===========  =============
Setting                                               Worst slack  Cells
====================================================  ===========  =============
``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``     -318 ps      118,902
ABC in synthesis, empty ``ADDER_MAP_FILE``            -372 ps      116,224
``-noabc`` with the stock adder map (FAx1, HAxp5)     -608 ps      112,401
====================================================  ===========  =============

The stock adder map gives ripple adders that are 290 ps slower, so the first
setting was kept. All three miss by far more than placement can recover, so
the misses went back to the RTL (run 003).
