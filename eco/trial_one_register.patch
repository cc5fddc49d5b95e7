Trial for the naming of a new register taken from a spare flop

Not a release: one new register, coef_flags bit 1 of the multiply array,
set to the inverse of bit 0 at each coefficient commit. The metal-only
stage takes one spare flop for it, and sign-off's frozen and equiv checks
on that edit against this copy's synthesis settle how such a register is
named.

diff -ruN a/rtl/sie_mult_array.sv t/rtl/sie_mult_array.sv
--- a/rtl/sie_mult_array.sv	2026-12-23 20:22:55.307541355 +0000
+++ t/rtl/sie_mult_array.sv	2026-12-23 20:32:20.376673030 +0000
@@ -467,7 +467,7 @@
             coef_index    <= subband_index[subband];
             coef_exponent <= exponent_of(magnitude);
             coef_shift    <= subband_shift[subband];
-            coef_flags    <= {15'd0, current_floor};
+            coef_flags    <= {14'd0, !current_floor, current_floor};
             coef_cycles   <= current_cycles;
         end
     end
