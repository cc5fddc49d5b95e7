Release 1.3 change: trailer flag bit 1, inverse_saturated

The canceller must know when a subband's R^-1 was clipped by the write-back
saturation sat(rnd(a, 15), 16) of the inverse formation, since its
coefficients are then biased. The tile registers the clamp of each R^-1
result beside the result, keeps one flag for each ping-pong half beside the
pivot floor's, and hands it over at the inverse commit; the multiply array
keeps it for each region and puts it in coef_flags bit 1, which the egress
already carries to the trailer. The flag follows the result's own select,
because sel moves to the next subband before the last inverse results
leave the pipeline.

Applied by make (eco/eco1.mk) to a copy of the frozen sources; release 1.2's
sources stay as they are.

diff -ruN a/rtl/sie.sv b/rtl/sie.sv
--- a/rtl/sie.sv	2026-12-23 20:22:55.306186292 +0000
+++ b/rtl/sie.sv	2026-12-23 20:23:02.871120641 +0000
@@ -418,6 +418,7 @@
     logic          inv_commit;
     logic          inv_commit_sel;
     logic          inv_commit_floor;
+    logic          inv_commit_saturated;
     logic [15:0]   inv_commit_cycles;
     logic [1:0]    inv_free;
 
@@ -454,6 +455,7 @@
         .inv_commit         (inv_commit),
         .inv_commit_sel     (inv_commit_sel),
         .inv_commit_floor   (inv_commit_floor),
+        .inv_commit_saturated (inv_commit_saturated),
         .inv_commit_cycles  (inv_commit_cycles),
         .inv_free           (inv_free)
     );
@@ -523,6 +525,7 @@
         .inv_commit_sel      (inv_commit_sel),
         .inv_commit_cycles   (inv_commit_cycles),
         .inv_commit_floor    (inv_commit_floor),
+        .inv_commit_saturated (inv_commit_saturated),
         .inv_free            (inv_free),
         .inverse_mem_ce      (inverse_mem_ce),
         .inverse_mem_we      (inverse_mem_we),
diff -ruN a/rtl/sie_chol_tile.sv b/rtl/sie_chol_tile.sv
--- a/rtl/sie_chol_tile.sv	2026-12-23 20:22:55.306727127 +0000
+++ b/rtl/sie_chol_tile.sv	2026-12-23 20:58:17.737567309 +0000
@@ -41,6 +41,7 @@
     output logic        inv_commit,
     output logic        inv_commit_sel,
     output logic        inv_commit_floor,
+    output logic        inv_commit_saturated,
     output logic [15:0] inv_commit_cycles,
     input  logic [1:0]  inv_free,
 
@@ -123,6 +124,17 @@
         end
     endfunction
 
+    // The write-back of an R^-1 entry clamps when rnd(value, 15) lies
+    // outside the 16-bit range. At -32,769 a round-up brings it back in.
+    function automatic logic inverse_clamps(input logic signed [39:0] value);
+        logic signed [24:0] shifted;
+        logic               round_up;
+        shifted  = value[39:15];
+        round_up = value[14] && (!value[39] || (value[13:0] != 14'd0));
+        return (shifted > 25'sd32767) || (shifted == 25'sd32767 && round_up)
+            || (shifted < -25'sd32769) || (shifted == -25'sd32769 && !round_up);
+    endfunction
+
     function automatic logic [31:0] conj_saturate(input logic [31:0] value);
         logic [15:0] imaginary;
         imaginary = (value[31:16] == 16'h8000) ? 16'h7fff : 16'(-value[31:16]);
@@ -1138,6 +1150,7 @@
     logic [3:0]  result_row;
     logic [3:0]  result_column;
     logic        result_sel;
+    logic        result_saturated;
 
     always_ff @(posedge tile_clk) begin
         if (reset) begin
@@ -1154,6 +1167,10 @@
         result_sel    <= done_sel;
     end
 
+    always_ff @(posedge tile_clk) begin
+        result_saturated <= (done_kind == KIND_RI) && (inverse_clamps(final_re) || inverse_clamps(final_im));
+    end
+
     // ------------------------------------------------------------------
     // Pivot unit
     // ------------------------------------------------------------------
@@ -1220,6 +1237,7 @@
     end
 
     logic floor_flag [2];
+    logic saturated_flag [2];
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -1251,6 +1269,22 @@
         end
     end
 
+    // The last inverse results are still in the pipeline when sel turns
+    // to the next subband, so the flag follows the result's own select.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            saturated_flag[0] <= 1'b0;
+            saturated_flag[1] <= 1'b0;
+        end else begin
+            if (factor_entry) begin
+                saturated_flag[pass_start ? 1'b0 : 1'b1] <= 1'b0;
+            end
+            if (result_valid && result_saturated) begin
+                saturated_flag[result_sel] <= 1'b1;
+            end
+        end
+    end
+
     // ------------------------------------------------------------------
     // Factor and inverse write-back
     // ------------------------------------------------------------------
@@ -1430,12 +1464,14 @@
             inv_commit        <= 1'b0;
             inv_commit_sel    <= 1'b0;
             inv_commit_floor  <= 1'b0;
+            inv_commit_saturated <= 1'b0;
             inv_commit_cycles <= 16'd0;
         end else begin
             inv_commit <= inverse_pop && inverse_head[72];
             if (inverse_pop && inverse_head[72]) begin
                 inv_commit_sel    <= inverse_head_sel;
                 inv_commit_floor  <= floor_flag[inverse_head_sel];
+                inv_commit_saturated <= saturated_flag[inverse_head_sel];
                 inv_commit_cycles <= cycle_count[inverse_head_sel];
             end
         end
diff -ruN a/rtl/sie_mult_array.sv b/rtl/sie_mult_array.sv
--- a/rtl/sie_mult_array.sv	2026-12-23 20:22:55.307541355 +0000
+++ b/rtl/sie_mult_array.sv	2026-12-23 20:23:02.870907541 +0000
@@ -32,6 +32,7 @@
     input  logic        inv_commit,
     input  logic        inv_commit_sel,
     input  logic        inv_commit_floor,
+    input  logic        inv_commit_saturated,
     input  logic [15:0] inv_commit_cycles,
     output logic [1:0]  inv_free,
 
@@ -84,8 +85,10 @@
     // Handed-over regions and subband values
     logic [1:0]  inverse_full;
     logic [1:0]  region_floor;
+    logic [1:0]  region_saturated;
     logic [15:0] region_cycles [2];
     logic        current_floor;
+    logic        current_saturated;
     logic [15:0] current_cycles;
     logic [11:0] subband_index [2];
     logic [2:0]  subband_shift [2];
@@ -171,6 +174,7 @@
     always_ff @(posedge clk) begin
         if (inv_commit) begin
             region_floor[inv_commit_sel]  <= inv_commit_floor;
+            region_saturated[inv_commit_sel] <= inv_commit_saturated;
             region_cycles[inv_commit_sel] <= inv_commit_cycles;
         end
     end
@@ -178,6 +182,7 @@
     always_ff @(posedge clk) begin
         if (start) begin
             current_floor  <= region_floor[subband];
+            current_saturated <= region_saturated[subband];
             current_cycles <= region_cycles[subband];
         end
     end
@@ -467,7 +472,7 @@
             coef_index    <= subband_index[subband];
             coef_exponent <= exponent_of(magnitude);
             coef_shift    <= subband_shift[subband];
-            coef_flags    <= {15'd0, current_floor};
+            coef_flags    <= {14'd0, current_saturated, current_floor};
             coef_cycles   <= current_cycles;
         end
     end
diff -ruN a/tb/sie_tb.sv b/tb/sie_tb.sv
--- a/tb/sie_tb.sv	2026-12-23 20:55:14.413226130 +0000
+++ b/tb/sie_tb.sv	2026-12-23 20:59:20.427532518 +0000
@@ -24,6 +24,7 @@
   localparam int          ABORT_WINDOW        = 8;
   localparam int          ABORT_LIMIT         = 14;
   localparam int          IDLE_LIMIT          = 20000;
+  localparam int          TILE_FLAG_CYCLES    = 2300;
   localparam int          DRAIN_CYCLES        = 3000;
   localparam int          TILE_CYCLES_LEAST   = 2000;
   localparam int          TILE_CYCLES_MOST    = 2400;
@@ -42,7 +43,8 @@
     TEST_GAPS,
     TEST_BACKPRESSURE,
     TEST_RESET_CORE,
-    TEST_RESET_FABRIC
+    TEST_RESET_FABRIC,
+    TEST_SATURATED
   } test_kind_t;
 
   // ------------------------------------------------------------------
@@ -257,6 +259,17 @@
     return (wrap ? ordinal % packet_count : ordinal) * PACKET_BEATS;
   endfunction
 
+  function automatic logic [15:0] expected_flags(input int ordinal);
+    logic [63:0] trailer;
+    trailer = out_beats[expected_base(ordinal) + PACKET_BEATS - 1];
+    return trailer[15:0];
+  endfunction
+
+  // Runs with resets in mid-traffic
+  function automatic logic with_resets();
+    return test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC || test_kind == TEST_SATURATED;
+  endfunction
+
   // ------------------------------------------------------------------
   // Setup
   // ------------------------------------------------------------------
@@ -282,6 +295,7 @@
       "backpressure":                                         test_kind = TEST_BACKPRESSURE;
       "reset_core":   begin test_kind = TEST_RESET_CORE;   case_name = "reset"; end
       "reset_fabric": begin test_kind = TEST_RESET_FABRIC; case_name = "reset"; end
+      "saturated":                                            test_kind = TEST_SATURATED;
       default:        fail({"unknown test ", test_name});
     endcase
     $display("test %s, case %s/%s, clk_core %0.3f ns", test_name, case_directory, case_name, core_period);
@@ -317,7 +331,7 @@
     // Reset runs match each packet to a subband by its place in the stream, and repeat an even stream.
     wrap = 1'b0;
     stream_stop = in_count;
-    if (test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC) begin
+    if (with_resets()) begin
       if (packet_count < 2 || packet_count < subband_count - 1 || packet_count > subband_count)
         fail("reset case must be a stream of whole subbands with one packet each");
       for (int k = 0; k < packet_count; k++)
@@ -708,7 +722,7 @@
 
   // Packets that can exist
   function automatic int ordinal_limit();
-    if (wrap || test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC)
+    if (wrap || with_resets())
       return ordinal_at(stream_position);
     return packet_count;
   endfunction
@@ -908,6 +922,71 @@
     fabric_reset(3);
   endtask
 
+  // A subband and its partner checked
+  task automatic wait_pair_checked(input int ordinal);
+    while (next_required() < ordinal + 2 || packet_position != 0)
+      @(negedge clk_fabric);
+  endtask
+
+  // The case's first subband clamps Ri[0][0], and its third sets no flag. The
+  // stream is held after the first lap until every packet is out, and again
+  // after the first pass of the second lap. The tile commits that pass's A
+  // about 2,660 cycles after its last beat and writes Ri[0][0] about 740
+  // cycles before the commit, so the reset at TILE_FLAG_CYCLES falls between.
+  task automatic saturated_scenarios();
+    logic [15:0] flags;
+    logic [15:0] next_flags;
+    int cut;
+
+    step = "first lap of the saturated case";
+    flags = expected_flags(0);
+    next_flags = expected_flags(2);
+    if (!flags[1] || next_flags[1])
+      fail("saturated case: bit 1 must be set in subband 0 and clear in subband 2");
+    stream_stop = start_position(packet_count);
+    wait_pair_checked(packet_count - 2);
+
+    step = "core reset with bit 1 set in the tile";
+    stream_stop = start_position(packet_count + 2);
+    while (stream_position < stream_stop || offer_active)
+      @(negedge clk_core);
+    wait_core_cycles(TILE_FLAG_CYCLES);
+    $display("[%0.3f ns] %s, stream held before subband %0d", $realtime, step, packet_count + 2);
+    stream_stop = 32'h7fff_ffff;
+    core_reset(2);
+    check_restart();
+
+    step = "core reset in mid-packet of a subband that sets bit 1";
+    do begin
+      @(negedge clk_fabric);
+      flags = expected_flags(packet_ordinal);
+      next_flags = expected_flags(ordinal_at(stream_position)) | expected_flags(ordinal_at(stream_position + 2));
+    end while (packet_position < 64 || !flags[1] || next_flags[1]);
+    $display("[%0.3f ns] %s, packet %0d at beat %0d", $realtime, step, packet_ordinal, packet_position);
+    core_reset(1);
+    check_restart();
+
+    step = "fabric reset in mid-packet of a subband that sets bit 1";
+    do begin
+      @(negedge clk_fabric);
+      flags = expected_flags(packet_ordinal);
+      next_flags = expected_flags(packet_ordinal + 1);
+    end while (packet_position < 64 || !flags[1] || next_flags[1]);
+    cut = packet_ordinal;
+    $display("[%0.3f ns] %s, packet %0d at beat %0d", $realtime, step, packet_ordinal, packet_position);
+    fabric_reset(1);
+    wait_pair_checked(cut + 1);
+  endtask
+
+  // A stale bit 1 would show in the first subband after the reset.
+  task automatic check_restart();
+    logic [15:0] flags;
+    flags = expected_flags(segment_start);
+    if (flags[1])
+      fail($sformatf("saturated case: subband %0d after the reset sets bit 1", segment_start));
+    wait_pair_checked(segment_start);
+  endtask
+
   // End on a whole pair
   task automatic stop_stream_after_pair();
     int current;
@@ -958,7 +1037,9 @@
       core_scenarios();
     if (test_kind == TEST_RESET_FABRIC)
       fabric_scenarios();
-    if (test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC)
+    if (test_kind == TEST_SATURATED)
+      saturated_scenarios();
+    if (with_resets())
       stop_stream_after_pair();
 
     step = "end of stream";
@@ -967,7 +1048,7 @@
 
     // Subbands are solved in pairs counted from the last core reset.
     required = packet_count;
-    if (test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC) begin
+    if (with_resets()) begin
       sent = ordinal_at(stream_stop);
       required = segment_start + 2 * ((sent - segment_start) / 2);
     end
@@ -984,7 +1065,7 @@
 
     $display("%0d packets complete, %0d cut, %0d aborts, %0d status packets with events %04h (expected %04h)",
              packets_complete, packets_cut, aborts_seen, status_packets, status_events, expected_events);
-    if (test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC) begin
+    if (with_resets()) begin
       if ((status_events & ~expected_events) != '0)
         fail("status events that the stream does not cause");
     end
