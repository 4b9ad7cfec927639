diff --git a/rtl/mrx_precoder.v b/rtl/mrx_precoder.v
index 4697fa9..7516248 100644
--- a/rtl/mrx_precoder.v
+++ b/rtl/mrx_precoder.v
@@ -373,6 +373,7 @@ module mrx_precoder #(
 
     reg        solve_waiting;
     reg        solve_running;
+    reg        slot_solve_open;
     reg [1:0]  context_slot;
     reg        context_s2_now;
     reg        context_s2_next;
@@ -391,6 +392,12 @@ module mrx_precoder #(
 
     wire closing_beat = beat_valid && beat_last && (beat_symbol == 8'd159) && (beat_slot == 2'd2);
 
+    // A TTI cut short after slot 0 or 1 is closed by the next TTI's first
+    // beat while that slot's solve may still be open, and its set turns
+    // FULL then, so re_ready is held until the slot's terms are stored.
+    wire slot_closing = beat_valid && beat_last && (beat_symbol == 8'd159) && (beat_slot != 2'd2);
+    wire cut_closing  = beat_valid && slot_solve_open && (beat_slot == 2'd0) && !solve_done;
+
     // The beats of symbol 159 give the set of the closing slot's TTI and
     // the amplitude settings of the slot that follows.
     wire closing_clock;
@@ -424,12 +431,14 @@ module mrx_precoder #(
             solve_done      <= 1'b0;
             term_valid      <= 1'b0;
             last_terms_busy <= 1'b0;
+            slot_solve_open <= 1'b0;
         end else if (clear) begin
             solve_waiting   <= 1'b0;
             solve_running   <= 1'b0;
             solve_done      <= 1'b0;
             term_valid      <= 1'b0;
             last_terms_busy <= 1'b0;
+            slot_solve_open <= 1'b0;
         end else begin
             solve_done <= solver_done;
             term_valid <= solver_done && context_s2_now;
@@ -437,12 +446,18 @@ module mrx_precoder #(
             // The last slot's terms are stored some hundreds of cycles
             // after the TTI's last beat, so the canceller holds re_ready low
             // from that beat until they are in the context.
-            if (closing_beat) begin
+            if (closing_beat || cut_closing) begin
                 last_terms_busy <= 1'b1;
             end else if (solve_done) begin
                 last_terms_busy <= 1'b0;
             end
 
+            if (slot_closing) begin
+                slot_solve_open <= 1'b1;
+            end else if (solve_done) begin
+                slot_solve_open <= 1'b0;
+            end
+
             if (solve_request) begin
                 solve_waiting <= 1'b1;
             end else if (solve_start) begin
diff --git a/rtl/mrx_symbuf.v b/rtl/mrx_symbuf.v
index b7c39ec..8f86ddd 100644
--- a/rtl/mrx_symbuf.v
+++ b/rtl/mrx_symbuf.v
@@ -155,6 +155,11 @@ module mrx_symbuf (
     reg        write_set;
     reg        current_scheduled;
 
+    // Slot 2's terms close a set still being written, since a TTI whose
+    // stream pauses gets no ds_tti_first to close it.
+    wire       last_term_a;
+    wire       last_term_b;
+
     wire write_claim    = s2_write_valid & pending_valid & (s2_write_group == 8'd0) & ~bist_active;
     wire write_go       = s2_write_valid & (write_claim | write_active) & ~bist_active;
     wire write_to_set   = write_claim ? pending_set : write_set;
@@ -190,6 +195,12 @@ module mrx_symbuf (
                 pending_valid     <= 1'b0;
             end
 
+            // A set that its last terms close is counted as held, so the
+            // TTI no longer counts as the one in progress.
+            if (!tti_start && (last_term_a || last_term_b)) begin
+                current_scheduled <= 1'b0;
+            end
+
             if (write_claim) begin
                 write_active <= 1'b1;
                 write_set    <= pending_set;
@@ -212,7 +223,7 @@ module mrx_symbuf (
         end else begin
             if (claim_a) begin
                 state_a <= WRITING;
-            end else if (tti_start && state_a == WRITING) begin
+            end else if ((tti_start || last_term_a) && state_a == WRITING) begin
                 state_a <= FULL;
             end else if (select_a && state_a == FULL) begin
                 state_a <= READING;
@@ -222,7 +233,7 @@ module mrx_symbuf (
 
             if (claim_b) begin
                 state_b <= WRITING;
-            end else if (tti_start && state_b == WRITING) begin
+            end else if ((tti_start || last_term_b) && state_b == WRITING) begin
                 state_b <= FULL;
             end else if (select_b && state_b == FULL) begin
                 state_b <= READING;
@@ -339,6 +350,10 @@ module mrx_symbuf (
     wire terms_open_b = owned_b & ((state_b == WRITING) | (state_b == FULL));
     wire term_to_a    = term_valid & ~term_set & terms_open_a;
     wire term_to_b    = term_valid & term_set & terms_open_b;
+
+    assign last_term_a = term_to_a & (term_slot == 2'd2) & (state_a == WRITING);
+    assign last_term_b = term_to_b & (term_slot == 2'd2) & (state_b == WRITING);
+
     wire load_a0      = (term_to_a & (term_slot == 2'd0)) | claim_a;
     wire load_a1      = (term_to_a & (term_slot == 2'd1)) | claim_a;
     wire load_a2      = (term_to_a & (term_slot == 2'd2)) | claim_a;
