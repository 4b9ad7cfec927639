diff --git a/rtl/cumin_mrx.v b/rtl/cumin_mrx.v
index ab81e14..d04f8c6 100644
--- a/rtl/cumin_mrx.v
+++ b/rtl/cumin_mrx.v
@@ -173,6 +173,7 @@ module cumin_mrx #(
     wire        bist_hold;
     wire        bist_drop;
     wire        tti_start;
+    wire        cut_hold;
     wire        tti_set;
     wire        tti_scheduled;
     wire [14:0] tti_codes;
@@ -243,6 +244,7 @@ module cumin_mrx #(
         .bist_hold        (bist_hold),
         .bist_drop        (bist_drop),
         .tti_start        (tti_start),
+        .cut_hold         (cut_hold),
         .tti_set          (tti_set),
         .tti_scheduled    (tti_scheduled),
         .tti_codes        (tti_codes),
@@ -352,6 +354,7 @@ module cumin_mrx #(
         .beat_set         (beat_set),
         .beat_amp1        (beat_amp1),
         .beat_amp2        (beat_amp2),
+        .cut_hold         (cut_hold),
         .pilot_sum        (pilot_sum),
         .noise_valid      (noise_valid),
         .noise_value      (noise_value),
@@ -638,6 +641,7 @@ module cumin_mrx #(
         .cancel_ready_next (cancel_ready_next),
         .stream1_waiting   (stream1_waiting),
         .last_terms_busy   (last_terms_busy),
+        .cut_hold          (cut_hold),
         .bist_hold         (bist_hold),
         .bist_drop         (bist_drop),
         .overrun_count     (overrun_count),
diff --git a/rtl/mrx_canceller.v b/rtl/mrx_canceller.v
index c684221..156233d 100644
--- a/rtl/mrx_canceller.v
+++ b/rtl/mrx_canceller.v
@@ -68,6 +68,7 @@ module mrx_canceller (
 
     // Front-end and BIST holds
     input  wire         last_terms_busy,
+    input  wire         cut_hold,
     input  wire         bist_hold,
     input  wire         bist_drop,
 
@@ -657,11 +658,13 @@ module mrx_canceller (
     // beat waits until no beat is held and its probe found the set's first
     // words queued, or found no set. No beat is taken while a TTI's
     // last-slot terms are on their way, so a set can't be selected before
-    // its context is complete.
+    // its context is complete. The cut hold does the same while the
+    // ds_tti_first beat that cuts a TTI short waits in the ingress, before
+    // that TTI's set turns FULL.
     wire beat_ready  = ~beat_continues | (last_take_next & ~stream1_waiting);
     wire probe_ready = probe & ((decision != CANCEL) | (~restart & words_ready));
     wire offer_ready = peek_first ? probe_ready : (beat_ready & (words_ready | ~words_wanted));
-    wire ready_next  = ~handshake & ~bist_hold & ~last_terms_busy & peek_valid & offer_ready;
+    wire ready_next  = ~handshake & ~bist_hold & ~last_terms_busy & ~cut_hold & peek_valid & offer_ready;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/mrx_ingress.v b/rtl/mrx_ingress.v
index d381588..d2c6563 100644
--- a/rtl/mrx_ingress.v
+++ b/rtl/mrx_ingress.v
@@ -36,6 +36,7 @@ module mrx_ingress (
     input  wire        bist_hold,
     input  wire        bist_drop,
     output reg         tti_start,
+    output reg         cut_hold,
     output reg         tti_set,
     output reg         tti_scheduled,
     output reg  [14:0] tti_codes,
@@ -479,6 +480,23 @@ module mrx_ingress (
         end
     end
 
+    // A ds_tti_first beat taken before the last beat of slot 2 has issued
+    // cuts the TTI in progress short, and that TTI's set turns FULL only
+    // when the beat leaves the buffer. re_ready is held from the transfer to
+    // tti_start, where the precoder's hold takes over. The current settings
+    // are still the cut TTI's own at the transfer, since they change only
+    // when the beat issues.
+    wire slot2_closed = (slot == 2'd2) && (symbol == 8'd159) && advance;
+    wire cut_start    = push && ds_tti_first && current_valid && current_s2 && !slot2_closed;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cut_hold <= 1'b0;
+        end else begin
+            cut_hold <= cut_start || (cut_hold && !tti_start && !bist_drop);
+        end
+    end
+
     wire tti_clock;
 
     mrx_clock_gate u_tti_gate (
diff --git a/rtl/mrx_precoder.v b/rtl/mrx_precoder.v
index 7516248..4af7c51 100644
--- a/rtl/mrx_precoder.v
+++ b/rtl/mrx_precoder.v
@@ -19,6 +19,7 @@ module mrx_precoder #(
     input  wire         beat_set,
     input  wire [15:0]  beat_amp1,
     input  wire [15:0]  beat_amp2,
+    input  wire         cut_hold,
     input  wire [143:0] pilot_sum,
     input  wire         noise_valid,
     input  wire [28:0]  noise_value,
@@ -395,8 +396,10 @@ module mrx_precoder #(
     // A TTI cut short after slot 0 or 1 is closed by the next TTI's first
     // beat while that slot's solve may still be open, and its set turns
     // FULL then, so re_ready is held until the slot's terms are stored.
+    // The ingress's cut hold, high with that beat, limits this to a cut TTI
+    // with stream 2 on and a set.
     wire slot_closing = beat_valid && beat_last && (beat_symbol == 8'd159) && (beat_slot != 2'd2);
-    wire cut_closing  = beat_valid && slot_solve_open && (beat_slot == 2'd0) && !solve_done;
+    wire cut_closing  = beat_valid && cut_hold && slot_solve_open && (beat_slot == 2'd0) && !solve_done;
 
     // The beats of symbol 159 give the set of the closing slot's TTI and
     // the amplitude settings of the slot that follows.
