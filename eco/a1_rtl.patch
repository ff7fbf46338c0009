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
