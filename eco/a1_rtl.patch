diff --git a/rtl/pad_store.sv b/rtl/pad_store.sv
index 12f095c..d7510a5 100644
--- a/rtl/pad_store.sv
+++ b/rtl/pad_store.sv
@@ -34,7 +34,6 @@ module pad_store (
   logic [4:0] idle_count;
   logic       fill_seen;
   logic       fill_open;
-  logic       prefetch_tie;
   logic       prefetch_hold;
   logic       gate_enable;
 
@@ -60,14 +59,8 @@ module pad_store (
 
   assign fill_open = fill_seen || (idle_count != '0);
 
-  // Tie off the prefetch hold
-  // Stepping A1 moves this input from the tie to fifo_nonempty in metal, so both the
-  // tie cell and the gate behind it must stay in the netlist.
-  tie_low u_prefetch_tie (
-    .low (prefetch_tie)
-  );
-
-  assign prefetch_hold = prefetch_tie && fifo_nonempty;
+  // Hold the gate open while the keystream FIFO holds pads
+  assign prefetch_hold = fifo_nonempty;
   assign gate_enable = rsp_hdr_valid || req_lookup_valid || fill_open || !rst_core_n || prefetch_hold;
 
   clock_gate u_root_gate (
diff --git a/rtl/rsp_check_queue.sv b/rtl/rsp_check_queue.sv
index d4c3c23..b52780d 100644
--- a/rtl/rsp_check_queue.sv
+++ b/rtl/rsp_check_queue.sv
@@ -2,6 +2,7 @@
 
 module rsp_check_queue (
   input  logic        clk,
+  input  logic        clk_free,
   input  logic        rst_n,
   input  logic        push,
   input  logic [95:0] push_masked_tag,
@@ -12,11 +13,14 @@ module rsp_check_queue (
   input  logic        result_valid,
   input  logic [95:0] result_tag,
   input  logic        pop,
-  output logic        head_checked,
+  input  logic [7:0]  current_tag,
+  output logic        head_verdict,
   output logic        head_poison,
   output logic [3:0]  head_status,
   output logic [7:0]  head_tag,
   output logic        head_stale,
+  output logic        stale_ahead,
+  output logic        left_unchecked,
   output logic [2:0]  count
 );
 
@@ -95,8 +99,68 @@ module rsp_check_queue (
     end
   end
 
-  // Give the verdict of the oldest response
+  // Flag the stale entries in the queue
+  // The flags and their tag matches sit in spare flops of stepping A1, whose clock gate is held
+  // open, so they take the free-running clock.
+  logic [3:0] stale_waiting;
+  logic [3:0] stale_waiting_next;
+
+  always_comb begin
+    stale_waiting_next = stale_waiting;
+    if (pop) begin
+      stale_waiting_next[head_pointer] = 1'b0;
+    end
+    if (push) begin
+      stale_waiting_next[tail_pointer] = push_stale;
+    end
+  end
+
+  always_ff @(posedge clk_free) begin
+    if (!rst_n) begin
+      stale_waiting <= '0;
+    end else begin
+      stale_waiting <= stale_waiting_next;
+    end
+  end
+
+  // Flag the stale entries of the current response's tag
+  // The flags are registered a cycle ahead of the first beat that reads them. The tag of an
+  // entry pushed in that cycle is not written yet, so that entry counts from the next cycle.
+  logic [3:0] stale_match;
+
+  always_ff @(posedge clk_free) begin
+    if (!rst_n) begin
+      stale_match <= '0;
+    end else begin
+      for (int slot = 0; slot < 4; slot++) begin
+        stale_match[slot] <= stale_waiting_next[slot] && tag[slot] == current_tag && !(push && tail_pointer == 2'(slot));
+      end
+    end
+  end
+
+  assign stale_ahead = |stale_match;
+
+  // Note entries that left before their result
+  // A stale entry can leave before its GHASH result, which still comes to its slot. The check
+  // pointer is then behind the head pointer until the last such result has come, and no receive
+  // credit is returned meanwhile, so that no new response can take that slot first.
+  logic head_checked;
+
   assign head_checked = checked[head_pointer];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      left_unchecked <= 1'b0;
+    end else if (pop) begin
+      left_unchecked <= left_unchecked || (!head_checked && !result_valid);
+    end else begin
+      left_unchecked <= left_unchecked && !(result_valid && check_pointer + 2'd1 == head_pointer);
+    end
+  end
+
+  // Give the verdict of the oldest response
+  // A stale verdict needs no tag check, because STALE outranks a failed one.
+  assign head_verdict = checked[head_pointer] || stale[head_pointer];
   assign head_tag = tag[head_pointer];
   assign head_stale = stale[head_pointer];
   assign head_poison = stale[head_pointer] | link_error[head_pointer] | disabled[head_pointer] | tag_fail[head_pointer];
@@ -115,8 +179,37 @@ module rsp_check_queue (
     end
   end
 
+  // Count the results still due
+  logic [2:0] results_due;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      results_due <= '0;
+    end else begin
+      results_due <= results_due + {2'b0, push} - {2'b0, result_valid};
+    end
+  end
+
+  // Find the stale entries from the pointers
+  logic stale_in_window;
+
+  always_comb begin
+    logic [1:0] offset;
+
+    stale_in_window = 1'b0;
+    for (int slot = 0; slot < 4; slot++) begin
+      offset = 2'(slot) - head_pointer;
+      if (stale[slot] && {1'b0, offset} < count) begin
+        stale_in_window = 1'b1;
+      end
+    end
+  end
+
+  slot_free_at_push: assert property (@(posedge clk) disable iff (!rst_n) push |-> results_due <= 3'd3);
+  stale_flags_follow_queue: assert property (@(posedge clk) disable iff (!rst_n) (|stale_waiting) == stale_in_window);
+  left_unchecked_follows_counts: assert property (@(posedge clk) disable iff (!rst_n) left_unchecked == (results_due > count));
   no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count != 3'd4);
-  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> count != 3'd0 && head_checked);
-  result_has_entry: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> count != 3'd0);
+  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> count != 3'd0 && head_verdict);
+  result_has_entry: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> results_due != 3'd0);
 
 endmodule
diff --git a/rtl/rsp_credit.sv b/rtl/rsp_credit.sv
index e2bba2a..7ad0f96 100644
--- a/rtl/rsp_credit.sv
+++ b/rtl/rsp_credit.sv
@@ -9,6 +9,7 @@ module rsp_credit (
   input  logic       output_done,
   input  logic [4:0] output_id,
   input  logic [1:0] responses_freed,
+  input  logic       hold,
   output logic       credit_return,
   output logic       busy
 );
@@ -96,6 +97,8 @@ module rsp_credit (
   end
 
   // Keep the allowance of the check queue
+  // Credits are also held while a response that has left still waits for its GHASH result,
+  // because that result will still come to the check queue slot that the response has freed.
   // Each response from its header to its last beat needs a check queue entry, and a header
   // can follow only after the five flits of the packet before it. Every flit and credit in
   // flight is therefore charged to one of four entries of five flits: a credit goes back only
@@ -110,7 +113,7 @@ module rsp_credit (
     end
   end
 
-  assign credit_return = owed != 5'd0 && allowance != 5'd0;
+  assign credit_return = owed != 5'd0 && allowance != 5'd0 && !hold;
   assign busy = hash_event || output_event || release_event || finished != 2'd0 || owed != 5'd0;
 
   allowance_bounded: assert property (@(posedge clk) disable iff (!rst_n) allowance <= 5'd24);
diff --git a/rtl/rsp_decryptor.sv b/rtl/rsp_decryptor.sv
index 22313e5..32b273b 100644
--- a/rtl/rsp_decryptor.sv
+++ b/rtl/rsp_decryptor.sv
@@ -304,15 +304,18 @@ module rsp_decryptor (
 
   // Check queue
   logic       check_pop;
-  logic       check_checked;
+  logic       check_verdict;
   logic       check_poison;
   logic [3:0] check_status;
   logic [7:0] check_tag_id;
   logic       check_stale;
+  logic       stale_ahead;
+  logic       left_unchecked;
   logic [2:0] check_count;
 
   rsp_check_queue u_check_queue (
     .clk             (clk_unit),
+    .clk_free        (clk_core),
     .rst_n           (rst_core_n),
     .push            (lookup_stage4),
     .push_masked_tag (context_received_tag ^ tag_mask),
@@ -323,11 +326,14 @@ module rsp_decryptor (
     .result_valid    (check_valid),
     .result_tag      (check_tag),
     .pop             (check_pop),
-    .head_checked    (check_checked),
+    .current_tag     (context_tag),
+    .head_verdict    (check_verdict),
     .head_poison     (check_poison),
     .head_status     (check_status),
     .head_tag        (check_tag_id),
     .head_stale      (check_stale),
+    .stale_ahead     (stale_ahead),
+    .left_unchecked  (left_unchecked),
     .count           (check_count)
   );
 
@@ -365,10 +371,12 @@ module rsp_decryptor (
   assign head_fields = queue_head[147:128];
   assign head_data = queue_head[127:0];
   assign head_last = head_beat == LAST_BEAT;
-  assign head_ready = queue_head_valid && (!head_last || check_checked);
+  assign head_ready = queue_head_valid && (!head_last || check_verdict);
 
   // Choose the next fabric beat
   // A first beat goes ahead of queued beats, and a last beat leaves only with its verdict.
+  // While a stale response to the same tag is in the check queue, a first beat joins the queue
+  // instead, so that it cannot pass the stale response's beats, which answer the same read.
   // One-beat responses take an empty output register, so their handshake never waits on the
   // fabric ready input.
   logic output_valid;
@@ -377,9 +385,9 @@ module rsp_decryptor (
   logic select_onebeat;
   logic output_load;
 
-  assign select_first = xor_first;
-  assign select_queue = !xor_first && head_ready;
-  assign select_onebeat = !xor_first && !head_ready && onebeat_valid && !output_valid;
+  assign select_first = xor_first && !stale_ahead;
+  assign select_queue = !select_first && head_ready;
+  assign select_onebeat = !select_first && !head_ready && onebeat_valid && !output_valid;
   assign output_load = !output_valid || fab_rsp_ready;
 
   assign queue_push = xor_valid && !(select_first && output_load);
@@ -542,6 +550,7 @@ module rsp_decryptor (
     .output_done     (taken && taken_read),
     .output_id       (taken_id),
     .responses_freed ({1'b0, dropped} + {1'b0, response_left}),
+    .hold            (left_unchecked),
     .credit_return   (credit_return),
     .busy            (credit_busy)
   );
@@ -576,6 +585,6 @@ module rsp_decryptor (
   flit_one_in_cycle_4: assert property (@(posedge clk_core) disable iff (!rst_core_n) lookup_stage3 && wait_valid && wait_beat == 2'd0 |=> lookup_stage4 && xor_first);
   responses_bounded: assert property (@(posedge clk_core) disable iff (!rst_core_n) responses_held <= 3'd4);
   check_entries_held: assert property (@(posedge clk_core) disable iff (!rst_core_n) {1'b0, check_count} + {3'b0, lookup_stage2} + {3'b0, lookup_stage3} + {3'b0, lookup_stage4} <= {1'b0, responses_held});
-  first_beat_in_cycle_5: assert property (@(posedge clk_core) disable iff (!rst_core_n) lookup_stage4 && xor_first && output_load |=> fab_rsp_valid && output_read && output_header[21:20] == 2'd0);
+  first_beat_in_cycle_5: assert property (@(posedge clk_core) disable iff (!rst_core_n) lookup_stage4 && select_first && output_load |=> fab_rsp_valid && output_read && output_header[21:20] == 2'd0);
 
 endmodule
diff --git a/rtl/rsp_stale_guard.sv b/rtl/rsp_stale_guard.sv
index b80b49d..1e04e6a 100644
--- a/rtl/rsp_stale_guard.sv
+++ b/rtl/rsp_stale_guard.sv
@@ -8,12 +8,8 @@ module rsp_stale_guard (
 );
 
   // Hold both sequences for the comparator
-  // Stepping A1 compares these two registers in spare gates beside the stale flag's loads and
-  // drives the flag from the result instead of the stand-in register below, so both are kept.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [15:0] stored_hold;
   (* keep *) logic [15:0] received_hold;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Take both in every cycle
   // Only the values taken in cycle 3 are compared, in cycle 4, so no enable is needed.
@@ -22,16 +18,8 @@ module rsp_stale_guard (
     received_hold <= received_sequence;
   end
 
-  // Hold the flag low in A0
-  // The flag comes from a register that holds 1 and drives the flag from its inverted output,
-  // so that the layout can time the flag's loads from it as from the A1 comparator. A tie cell
-  // would leave them untimed. A1 takes the flag off this register.
-  logic stale_stand_in;
-
-  always_ff @(posedge clk) begin
-    stale_stand_in <= 1'b1;
-  end
-
-  assign stale = !stale_stand_in;
+  // Flag a sequence mismatch
+  // The comparator is built from spare gates beside the stale flag's loads.
+  assign stale = stored_hold != received_hold;
 
 endmodule
