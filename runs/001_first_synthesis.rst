..
   ------------------------------------------------------------------
   001_first_synthesis.rst   Cell counts of the first synthesis
   ------------------------------------------------------------------

Run 001: first synthesis, ACC_LANES 2 and 1
===========================================

The whole RTL was synthesized with OpenROAD-flow-scripts for ASAP7
(``make synth``, settings of ``flow/config.mk``) once with each lane count, on
the same RTL snapshot.

==============  ========  =======  ===================  =====
ACC_LANES       Cells     Flops    Area with SRAMs      SLVT
==============  ========  =======  ===================  =====
2               112,596   13,874   21,507 um2           20.1%
1               104,965   13,317   20,602 um2           19.2%
==============  ========  =======  ===================  =====

Both counts are about twice the plan's estimate of 50,000. One lane removes
only 7,600 cells, and the throughput goal of the specification (2,400
cycles a subband) needs two lanes, since one lane takes 4,704. ACC_LANES is
therefore kept at 2.

The count is off the plan by 62,600 cells. The hierarchy report of an
earlier one-lane netlist (111,739 cells), with its lane counted twice,
gives the main contributors:

===================================  ========  ===============
Unit                                 Cells     Plan estimate
===================================  ========  ===============
Cholesky tile with pivot unit        39,894    13,000
Multiply array (two lanes)           27,323    12,000
Normalizer and statistics banks      11,988    4,000
Accumulator lanes (two)              15,238    12,000
Ingress and vector register          5,815     5,000
Egress and sequencer                 7,116     4,000
===================================  ========  ===============

The tile holds 5,000 flops, 2,048 of them in the column store, and its
read multiplexers and queues. Nothing was padded or cut. The outline is
taken from this count (run 003).
