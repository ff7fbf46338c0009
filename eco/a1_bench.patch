diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -41,22 +41,22 @@
       "tb/port_checks.sv",
       "tb/georgette_ide_tb.sv"
     ],
-    "inc": [],
+    "inc": ["tb"],
     "data": [],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
-      "+test=random +seed=1 +last_seed=2",
-      "+test=random +seed=3 +last_seed=4",
-      "+test=errors +seed=1 +last_seed=2",
-      "+test=config",
-      "+test=duplicates",
-      "+test=waitlimit",
-      "+test=resets_alone",
-      "+test=resets_both",
-      "+test=idle +seed=1 +last_seed=2",
-      "+test=refill",
-      "+test=protocol"
+      "+test=workload +stepping=a1",
+      "+test=random +seed=1 +last_seed=2 +stepping=a1",
+      "+test=random +seed=3 +last_seed=4 +stepping=a1",
+      "+test=errors +seed=1 +last_seed=2 +stepping=a1 +then=stale_order",
+      "+test=config +stepping=a1",
+      "+test=duplicates +stepping=a1 +then=stale",
+      "+test=waitlimit +stepping=a1",
+      "+test=resets_alone +stepping=a1",
+      "+test=resets_both +stepping=a1",
+      "+test=idle +seed=1 +last_seed=2 +stepping=a1 +then=prefetch",
+      "+test=refill +stepping=a1",
+      "+test=protocol +stepping=a1"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/a1_probe_tb.sv b/tb/a1_probe_tb.sv
--- a/tb/a1_probe_tb.sv
+++ b/tb/a1_probe_tb.sv
@@ -0,0 +1,152 @@
+// Stepping A1 probe bench
+
+// The sign-off bench may not reach inside the design, so the stale verdict at the tag tracker
+// and the pad store's root gate are checked in this top, around the top-level testbench,
+// which takes its usual plusargs.
+module georgette_ide_a1_probe_tb;
+  import georgette_model_pkg::*;
+
+  georgette_ide_tb bench ();
+
+  localparam bit [2:0] TRACKER_PENDING = 3'b110;
+  localparam bit [2:0] TRACKER_RESPONSE = 3'b111;
+
+  // Probes
+  // The gate is probed at the enable input of its clock_gate instance and at its gated clock.
+  logic       clk_core;
+  logic       internal_reset_n;
+  logic       stale_event;
+  logic [7:0] stale_event_tag;
+  logic       gate_enable;
+  logic       gate_clock;
+  logic       fifo_nonempty;
+  logic       lookup;
+  logic       fill;
+
+  assign clk_core = bench.clk_core;
+  assign internal_reset_n = bench.dut.core_reset_n;
+  assign stale_event = bench.dut.u_rsp.rsp_stale_valid;
+  assign stale_event_tag = bench.dut.u_rsp.rsp_stale_tag;
+  assign gate_enable = bench.dut.u_pad.u_root_gate.enable;
+  assign gate_clock = bench.dut.u_pad.u_root_gate.gated_clk;
+  assign fifo_nonempty = bench.dut.u_pad.fifo_nonempty;
+  assign lookup = bench.dut.u_pad.rsp_hdr_valid || bench.dut.u_pad.req_lookup_valid;
+  assign fill = bench.dut.u_pad.fill_store;
+
+  function automatic bit [2:0] tracker_state(int t);
+    return bench.dut.u_tag.tag_state[t];
+  endfunction
+
+  // Stale verdicts
+  // Each one must reach the tracker in cycle 4 of its response, as the model predicts, with
+  // the tag still in RESPONSE, and the tag must read PENDING from the next edge on.
+  int stale_events = 0;
+  int stale_returns = 0;
+  int returning [$];
+
+  always @(negedge clk_core) begin
+    if (bench.rst_core_n) begin
+      foreach (returning[i]) begin
+        if (tracker_state(returning[i]) != TRACKER_PENDING)
+          report_error($sformatf("probe: tag %0d in state %03b in the cycle after its stale verdict, expected PENDING",
+                                 returning[i], tracker_state(returning[i])));
+        else stale_returns++;
+      end
+      returning.delete();
+      for (int t = 0; t < TAGS; t++) begin
+        if (model.pending[t] != null && model.pending[t].stale_cycle == core_cycle) begin
+          if (stale_event !== 1'b1 || stale_event_tag != t)
+            report_error($sformatf("probe: no stale verdict for tag %0d in cycle 4 of its response", t));
+          else if (tracker_state(t) != TRACKER_RESPONSE)
+            report_error($sformatf("probe: tag %0d in state %03b at its stale verdict, expected RESPONSE", t, tracker_state(t)));
+          returning.push_back(t);
+        end
+      end
+      if (stale_event === 1'b1) begin
+        stale_events++;
+        if (model.pending[stale_event_tag] == null || model.pending[stale_event_tag].stale_cycle != core_cycle)
+          report_error($sformatf("probe: stale verdict for tag %0d that no response called for", stale_event_tag));
+      end
+    end
+  end
+
+  // Pad store root gate
+  // The enable is predicted in every cycle after the first reset: a lookup opens it in its
+  // own cycle, a fill from the next one, and it stays open for 16 cycles after the last
+  // lookup or fill, and while the internal reset is asserted. In stepping A1 it is also open
+  // in every cycle in which the keystream FIFO holds a beat.
+  bit   gate_ready = 0;
+  int   since_request = 1000;
+  int   gate_checked = 0;
+  int   held_cycles = 0;
+  int   held_open = 0;
+  int   held_run = 0;
+  int   longest_held_run = 0;
+  bit   fifo_was_held = 0;
+  int   since_empty = -1;
+  int   closed_after = -1;
+  longint gate_edges = 0;
+  longint held_edges = 0;
+  longint held_from = 0;
+
+  always @(posedge gate_clock) gate_edges++;
+
+  always @(negedge clk_core) begin
+    bit expected;
+    if (!internal_reset_n) gate_ready = 1;
+    expected = !internal_reset_n || lookup || (model.stepping_a1 && fifo_nonempty) || since_request <= 16;
+    if (gate_ready) begin
+      gate_checked++;
+      if (gate_enable !== expected)
+        report_error($sformatf("probe: pad store gate enable %b, expected %b (FIFO %s, %0d cycles since a lookup or fill)",
+                               gate_enable, expected, fifo_nonempty ? "holds pads" : "empty", since_request));
+    end
+
+    // Figures of the watched cases
+    if (bench.gate_watch) begin
+      if (fifo_nonempty === 1'b1 && !lookup && !fill && since_request > 16) begin
+        if (held_run > 0) held_edges += gate_edges - held_from;
+        held_from = gate_edges;
+        held_cycles++;
+        if (gate_enable === 1'b1) held_open++;
+        held_run++;
+        if (held_run > longest_held_run) longest_held_run = held_run;
+      end else held_run = 0;
+      if (fifo_was_held && fifo_nonempty === 1'b0) since_empty = 0;
+      if (since_empty >= 0) begin
+        if (gate_enable === 1'b0) begin
+          closed_after = since_empty;
+          since_empty = -1;
+        end else since_empty++;
+      end
+      fifo_was_held = fifo_nonempty === 1'b1;
+    end
+    since_request = !internal_reset_n ? 1000 : (lookup || fill) ? 1 : since_request + 1;
+  end
+
+  // Report when the watched case ends
+  always @(negedge bench.gate_watch) begin
+    $display("probe: FIFO held pads with no lookup or fill for %0d cycles, gate open in %0d, %0d gated clock edges, longest run %0d; gate closed %0d cycles after the FIFO emptied",
+             held_cycles, held_open, held_edges, longest_held_run, closed_after);
+    if (model.stepping_a1 && (longest_held_run < 300 || held_open != held_cycles))
+      report_error("probe: pad store gate not held open while the keystream FIFO held pads");
+    if (model.stepping_a1 && held_edges < longest_held_run - 1)
+      report_error("probe: pad store gated clock stopped while the keystream FIFO held pads");
+    if (closed_after != 16)
+      report_error("probe: pad store gate did not close 16 cycles after the keystream FIFO emptied");
+
+    // Clear the figures for the next pass of the run
+    held_cycles = 0;
+    held_open = 0;
+    held_run = 0;
+    longest_held_run = 0;
+    fifo_was_held = 0;
+    since_empty = -1;
+    closed_after = -1;
+    held_edges = 0;
+  end
+
+  final $display("probe: %0d stale verdicts at the tracker, %0d tags PENDING at the next edge; gate enable predicted in %0d cycles",
+                 stale_events, stale_returns, gate_checked);
+
+endmodule
diff -ruN a/tb/georgette_ide_tb.sv b/tb/georgette_ide_tb.sv
--- a/tb/georgette_ide_tb.sv
+++ b/tb/georgette_ide_tb.sv
@@ -2143,7 +2143,10 @@
       report_error($sformatf("alternating stream: a request every %0.2f cycles, limit 10", alternating_interval));
   endtask
 
+  `include "stale_tests.svh"
+
   task automatic run_test();
+    string then_name;
     $display("bench: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
     void'(check_gcm_vectors());
     case (test_name)
@@ -2158,8 +2161,21 @@
       "idle": test_idle();
       "refill": test_refill();
       "protocol": test_protocol();
+      "stale": test_stale(1);
+      "prefetch": test_prefetch(1);
+      "stale_order": test_stale_order(1);
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
+
+    // A stepping's own test can follow in the same pass
+    if ($value$plusargs("then=%s", then_name)) begin
+      case (then_name)
+        "stale": test_stale(0);
+        "prefetch": test_prefetch(0);
+        "stale_order": test_stale_order(0);
+        default: report_error($sformatf("unknown test %s", then_name));
+      endcase
+    end
     cycles(20);
     $display("bench: %0d link packets, %0d read responses and %0d one-beat responses checked in %0d cycles",
              model.packets_checked, model.responses_checked, model.onebeats_checked, core_cycle);
diff -ruN a/tb/model/georgette_model.sv b/tb/model/georgette_model.sv
--- a/tb/model/georgette_model.sv
+++ b/tb/model/georgette_model.sv
@@ -604,6 +604,7 @@
     longint header_cycle;
     bit in_response;
     bit answered;
+    longint stale_cycle;
 
     function new(fabric_request request, bit [7:0] tag, bit [15:0] sequence_number, pad_set_t pads);
       this.request = request;
@@ -613,6 +614,7 @@
       header_cycle = core_cycle;
       in_response = 0;
       answered = 0;
+      stale_cycle = -1;
     endfunction
   endclass
 
@@ -717,6 +719,7 @@
     read_record pending [TAGS];
     read_record new_reads[$];
     read_expect active [bit [15:0]];
+    read_expect stale_active[$];
     onebeat_expect onebeat[$];
     int writes_in_flight;
     longint last_write_done;
@@ -759,6 +762,7 @@
     int latency_max;
     int latency_samples;
     int responses_checked;
+    int stale_responses;
     int onebeats_checked;
     int packets_checked;
 
@@ -773,6 +777,7 @@
       latency_max = 0;
       latency_samples = 0;
       responses_checked = 0;
+      stale_responses = 0;
       onebeats_checked = 0;
       packets_checked = 0;
       output_watch = 0;
@@ -803,6 +808,7 @@
       end
       new_reads.delete();
       active.delete();
+      stale_active.delete();
       onebeat.delete();
       writes_in_flight = 0;
       last_write_done = -1000;
@@ -1410,7 +1416,6 @@
         count_seen(CNT_RESPONSES_DROPPED, sample_cycle + 16);
         return;
       end
-      read.in_response = 1;
       responses_in_flight++;
       expect_rsp = new();
       expect_rsp.read = read;
@@ -1432,6 +1437,15 @@
       expect_rsp.alternative_status = 16'h1 << alternative;
       count_expect(CNT_RESPONSES_OK);
       count_expect(CNT_RESPONSES_POISONED);
+
+      // The mismatch is found in cycle 4, before the next header can be decoded
+      if (stale) begin
+        read.stale_cycle = sample_cycle + 4;
+        stale_active.push_back(expect_rsp);
+        trace_line($sformatf("stale response for tag %0d, sequence %0d against %0d", read.tag, packet.sequence_number, read.sequence_number));
+        return;
+      end
+      read.in_response = 1;
       if (active.exists(read.request.identity()))
         report_error("bench: two responses in flight with one source and transaction");
       active[read.request.identity()] = expect_rsp;
@@ -1522,6 +1536,7 @@
         if (first_index >= 0) begin
           first = output_order[first_index];
           first_due = !output_held && first.after_gapless && first.flit_cycle[0] == first.header_cycle + 1;
+          if (stale_queue_open(first)) first_due = 0;
         end
         oldest = null;
         oldest_shown = 0;
@@ -1581,6 +1596,7 @@
       poison = header[23];
       status = header[27:24];
       if (header[63:28] != 0) report_error($sformatf("fabric response reserved bits in header %016h", header));
+      if (stale_beat(identity, beat, last, poison, status, data)) return;
       if (active.exists(identity)) begin
         read_expect expect_rsp;
         read_record read;
@@ -1613,18 +1629,60 @@
         responses_in_flight--;
         responses_checked++;
         last_read_done = core_cycle;
-        if (status == ST_STALE) begin
-          read.in_response = 0;
-        end else begin
-          pending[read.tag] = null;
-          carrier[read.tag] = null;
-          foreach (candidates[i]) candidates[i].release_tag(read.tag, fill_limit());
-        end
+        pending[read.tag] = null;
+        carrier[read.tag] = null;
+        foreach (candidates[i]) candidates[i].release_tag(read.tag, fill_limit());
         return;
       end
       onebeat_check(header, data);
     endfunction
 
+    // A beat of a stale response. The oldest stale response of a read owns every beat with the
+    // read's source and transaction until its last beat has left, so a later response of the
+    // read may not cut into it. Its tag is left as it is.
+    function bit stale_beat(bit [15:0] identity, bit [1:0] beat, bit last, bit poison, bit [3:0] status, block_t data);
+      foreach (stale_active[i]) begin
+        read_expect expect_rsp;
+        expect_rsp = stale_active[i];
+        if (expect_rsp.read.request.identity() != identity) continue;
+        if (beat != expect_rsp.next_beat) begin
+          report_error($sformatf("read %s tag %0d beat %0d left before beat %0d of its stale response",
+                                 expect_rsp.read.request.describe(), expect_rsp.read.tag, beat, expect_rsp.next_beat));
+          return 0;
+        end
+        if (data != expect_rsp.data[beat])
+          report_error($sformatf("read %s stale beat %0d data %032h, expected %032h",
+                                 expect_rsp.read.request.describe(), beat, data, expect_rsp.data[beat]));
+        if (beat != 3) begin
+          if (last || poison || status != 0)
+            report_error($sformatf("read %s stale beat %0d last %0d poison %0d status %0d",
+                                   expect_rsp.read.request.describe(), beat, last, poison, status));
+          expect_rsp.next_beat = beat + 1;
+          return 1;
+        end
+        if (!last || !poison || status != ST_STALE)
+          report_error($sformatf("read %s tag %0d stale last beat: last %0d poison %0d status %0d, expected status %0d",
+                                 expect_rsp.read.request.describe(), expect_rsp.read.tag, last, poison, status, ST_STALE));
+        expect_rsp.finished = 1;
+        count_seen(CNT_RESPONSES_POISONED, core_cycle);
+        count_possible[CNT_RESPONSES_OK]--;
+        stale_active.delete(i);
+        responses_in_flight--;
+        responses_checked++;
+        stale_responses++;
+        last_read_done = core_cycle;
+        return 1;
+      end
+      return 0;
+    endfunction
+
+    // Another stale response, accepted 5 cycles ago or earlier and with its last beat still to
+    // leave, sends every first beat through the beat queue, so none is due in its cycle 5
+    function bit stale_queue_open(read_expect first);
+      foreach (stale_active[i]) if (stale_active[i] != first && stale_active[i].header_cycle + 5 <= core_cycle) return 1;
+      return 0;
+    endfunction
+
     function void onebeat_check(bit [63:0] header, block_t data);
       onebeat_expect expect_beat;
       fabric_request request;
@@ -1749,7 +1807,7 @@
 
     // Nothing expected and nothing in flight
     function bit idle();
-      if (tx_expect.size() != 0 || onebeat.size() != 0 || active.size() != 0) return 0;
+      if (tx_expect.size() != 0 || onebeat.size() != 0 || active.size() != 0 || stale_active.size() != 0) return 0;
       if (write_open || control_unresolved) return 0;
       return 1;
     endfunction
diff -ruN a/tb/stale_tests.svh b/tb/stale_tests.svh
--- a/tb/stale_tests.svh
+++ b/tb/stale_tests.svh
@@ -0,0 +1,582 @@
+// Stepping A1 tests
+
+  // Set while the probe bench is to take figures of the pad store gate
+  bit gate_watch = 0;
+
+  // Wait until every response has left and nothing is due, with reads still outstanding
+  task automatic wait_delivered(int limit = 4000);
+    int waited;
+    waited = 0;
+    while ((fabric.queued() > 0 || !model.idle() || partner.rx_queue.size() > 0) && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited >= limit) report_error($sformatf("responses not delivered after %0d cycles", limit));
+    cycles(8);
+  endtask
+
+  // A read taken out of the partner's schedule, so the test answers it
+  task automatic held_read(output read_record read);
+    fabric_request request;
+    request = read_request();
+    send(request);
+    claim_read(request, read);
+  endtask
+
+  // A copy of a response with another sequence number
+  function automatic response_packet with_sequence(response_packet packet, bit [15:0] sequence_number);
+    response_packet copy;
+    copy = new();
+    copy.tag = packet.tag;
+    copy.sequence_number = sequence_number;
+    copy.kind = packet.kind;
+    copy.link_status = packet.link_status;
+    copy.tag_value = packet.tag_value;
+    copy.cipher = packet.cipher;
+    copy.read = packet.read;
+    copy.plaintext = packet.plaintext;
+    return copy;
+  endfunction
+
+  // Read STATUS exactly: the tag of each outstanding read counts as busy
+  task automatic check_status_exact();
+    send(config_read(REG_STATUS, 1));
+    wait_answers();
+  endtask
+
+  task automatic stale_settings();
+    partner.response_hold = 1;
+    partner.fault_percent = 0;
+    partner.only_fault = FAULT_NONE;
+    partner.contiguous = 1;
+    partner.gap_percent = 0;
+    partner.credit_delay = 2;
+    partner.delay_low = 8;
+    partner.delay_high = 40;
+    fabric.ready_percent = 100;
+    fabric.ready_hold = 0;
+    keystream.in_order = 0;
+    keystream.fill_target = 32;
+    foreach (keystream.reserved_tags[t]) keystream.reserved_tags[t] = 0;
+  endtask
+
+  // Late response after its tag has carried another read
+  task automatic stale_late_response();
+    int tags[$];
+    read_record first;
+    read_record second;
+    response_packet late;
+    int stale_before;
+    $display("bench: late response after its tag was reused");
+    keystream.auto_fill = 0;
+    wait_keystream_drained();
+    use_free_tags();
+    wait_quiet();
+    fill_in_order(1, tags);
+
+    // Answer the first read, then put the tag on a second read
+    held_read(first);
+    if (first == null) return;
+    late = partner.make_response(first, FAULT_NONE);
+    partner.queue_packet(late);
+    wait_delivered();
+    keystream.push_set(8'(tags[0]));
+    wait_keystream_drained();
+    held_read(second);
+    if (second == null) return;
+    if (second.tag != first.tag) begin
+      report_error($sformatf("second read carried tag %0d, expected the reused tag %0d", second.tag, first.tag));
+      return;
+    end
+    $display("bench: tag %0d reused by a read with sequence %0d, first response had %0d", second.tag, second.sequence_number, first.sequence_number);
+
+    // Replay the first response twice, and queue a new set for the tag, which must wait
+    stale_before = model.stale_responses;
+    partner.queue_packet(late);
+    wait_delivered();
+    partner.queue_packet(late);
+    keystream.push_set(8'(tags[0]));
+    wait_delivered();
+    cycles(FILL_LATENCY + 32);
+    check_status_exact();
+    if (model.stale_responses != stale_before + 2 || model.pending[second.tag] != second || model.queued_beats() != 3)
+      report_error($sformatf("tag %0d not held PENDING after %0d stale responses (%0d beats queued)",
+                             second.tag, model.stale_responses - stale_before, model.queued_beats()));
+    $display("bench: %0d stale responses delivered, tag %0d still PENDING, its new set waits", model.stale_responses - stale_before, second.tag);
+
+    // The matching response frees the tag, and the set waiting for it is stored
+    partner.respond(second, FAULT_NONE);
+    wait_quiet();
+    check_registers(1);
+    if (model.free_count_high() != 1) report_error("tag not refilled after its matching response");
+    use_free_tags();
+    keystream.auto_fill = 1;
+    wait_quiet();
+  endtask
+
+  // A stale response whose sequence differs in one bit, and the matching one 5 cycles behind it.
+  // Some pairs meet the fabric held off or taking beats at random.
+  task automatic stale_then_valid(int bit_index, int pressure);
+    read_record read;
+    response_packet valid;
+    response_packet stale;
+    longint close_before;
+    held_read(read);
+    if (read == null) return;
+    valid = partner.make_response(read, FAULT_NONE);
+    stale = with_sequence(valid, read.sequence_number ^ (16'h1 << bit_index));
+    close_before = partner.close_headers;
+    if (pressure == 1) fabric.ready_hold = 1;
+    if (pressure == 2) fabric.ready_percent = 30;
+    partner.queue_packet(stale);
+    partner.queue_packet(valid);
+    if (pressure == 1) begin
+      cycles(60);
+      fabric.ready_hold = 0;
+    end
+    wait_delivered();
+    fabric.ready_percent = 100;
+    if (partner.close_headers != close_before + 1)
+      report_error($sformatf("matching response for tag %0d did not follow the stale one by 5 cycles", read.tag));
+  endtask
+
+  // Stale and matching responses of several reads back to back
+  task automatic stale_mixed_burst(bit pressure);
+    read_record reads[4];
+    response_packet valid[4];
+    for (int i = 0; i < 4; i++) begin
+      held_read(reads[i]);
+      if (reads[i] == null) return;
+      valid[i] = partner.make_response(reads[i], FAULT_NONE);
+    end
+    if (pressure) fabric.ready_percent = 40;
+    partner.queue_packet(with_sequence(valid[0], reads[0].sequence_number + 16'd1));
+    partner.queue_packet(valid[1]);
+    partner.queue_packet(with_sequence(valid[2], reads[2].sequence_number - 16'd1));
+    partner.queue_packet(valid[0]);
+    partner.queue_packet(with_sequence(valid[3], ~reads[3].sequence_number));
+    partner.queue_packet(with_sequence(valid[2], reads[2].sequence_number ^ 16'h8000));
+    partner.queue_packet(valid[2]);
+    partner.queue_packet(valid[3]);
+    wait_delivered();
+    fabric.ready_percent = 100;
+  endtask
+
+  // Every tag gets a stale response and the matching one 5 cycles behind it, four reads at a time
+  task automatic stale_every_tag();
+    bit covered [TAGS];
+    int count;
+    int groups;
+    read_record reads[4];
+    response_packet valid;
+    count = 0;
+    groups = 0;
+    foreach (covered[t]) covered[t] = 0;
+    while (count < TAGS && groups < 200) begin
+      for (int i = 0; i < 4; i++) begin
+        held_read(reads[i]);
+        if (reads[i] == null) return;
+      end
+      for (int i = 0; i < 4; i++) begin
+        valid = partner.make_response(reads[i], FAULT_NONE);
+        partner.queue_packet(with_sequence(valid, reads[i].sequence_number ^ (16'h1 << (groups % 16))));
+        partner.queue_packet(valid);
+        if (!covered[reads[i].tag]) count++;
+        covered[reads[i].tag] = 1;
+      end
+      wait_delivered();
+      groups++;
+    end
+    $display("bench: %0d tags given a stale and a matching response in %0d groups of four reads", count, groups);
+    if (count < TAGS) report_error($sformatf("only %0d tags given a stale response", count));
+  endtask
+
+  // Parts of the stale test, all of them unless +stale_parts names some (late,pairs,pressure,burst,tags,random)
+  function automatic bit stale_part(string name);
+    string parts;
+    if (!$value$plusargs("stale_parts=%s", parts)) return 1;
+    for (int i = 0; i + name.len() <= parts.len(); i++)
+      if (parts.substr(i, i + name.len() - 1) == name) return 1;
+    return 0;
+  endfunction
+
+  task automatic test_stale(bit fresh);
+    int stale_before;
+    if (!model.stepping_a1) begin
+      report_error("test stale needs +stepping=a1");
+      return;
+    end
+    stale_settings();
+    keystream.auto_fill = 1;
+    if (fresh) power_up();
+    else wait_quiet();
+    configure();
+    wait_free_tags(16);
+
+    if (stale_part("late")) begin
+      stale_late_response();
+      check_registers(1);
+    end
+
+    if (stale_part("pairs")) begin
+      $display("bench: stale response with one sequence bit changed, matching response 5 cycles behind");
+      for (int bit_index = 0; bit_index < 16; bit_index++) begin
+        stale_then_valid(bit_index, 0);
+        wait_quiet();
+      end
+      check_registers(1);
+    end
+
+    if (stale_part("pressure")) begin
+      $display("bench: the same under fabric back-pressure");
+      for (int round = 0; round < 8; round++) begin
+        stale_then_valid(round * 2 + round % 2, 1 + round % 2);
+        wait_quiet();
+      end
+      check_registers(1);
+    end
+
+    if (stale_part("burst")) begin
+      $display("bench: stale and matching responses of four reads back to back");
+      stale_mixed_burst(0);
+      stale_mixed_burst(1);
+      wait_quiet();
+      check_registers(1);
+    end
+
+    if (stale_part("tags")) begin
+      $display("bench: a stale and a matching response for every tag");
+      stale_every_tag();
+      wait_quiet();
+      check_registers(1);
+    end
+
+    stale_before = model.stale_responses;
+    if (stale_part("random")) begin
+      $display("bench: random traffic with stale responses");
+      partner.response_hold = 0;
+      partner.fault_percent = 25;
+      partner.only_fault = FAULT_SEQUENCE;
+      partner.delay_low = 2;
+      partner.delay_high = 12;
+      fabric.ready_percent = 70;
+      traffic_depth = 3;
+      traffic_on = 1;
+      cycles(1500);
+      traffic_on = 0;
+      wait_quiet();
+      partner.fault_percent = 0;
+      partner.only_fault = FAULT_NONE;
+      fabric.ready_percent = 100;
+      check_registers(1);
+    end
+
+    $display("bench: %0d stale responses delivered poisoned, %0d of them in random traffic",
+             model.stale_responses, model.stale_responses - stale_before);
+  endtask
+
+  // Pad store root gate
+  // The probe bench checks the gate and takes its figures while gate_watch is set. This test
+  // makes the cases: idle with the FIFO empty, a set waiting at the FIFO head, the FIFO emptied.
+  task automatic test_prefetch(bit fresh);
+    int tags[$];
+    read_record read;
+    int waited;
+    keystream.auto_fill = 1;
+    partner.response_hold = 1;
+    partner.fault_percent = 0;
+    if (fresh) power_up();
+    else wait_quiet();
+    configure();
+
+    // Empty every tag, then hold one for writes and one for reads
+    keystream.auto_fill = 0;
+    wait_keystream_drained();
+    use_free_tags();
+    wait_quiet();
+    fill_in_order(2, tags);
+    gate_watch = 1;
+    $display("bench: link idle with the keystream FIFO empty, from cycle %0d", core_cycle);
+    cycles(140);
+
+    // A set for the read's tag waits at the FIFO head while the read is outstanding
+    held_read(read);
+    if (read == null) return;
+    keystream.push_set(read.tag);
+    $display("bench: set for tag %0d waits at the FIFO head from cycle %0d", read.tag, core_cycle);
+    cycles(FILL_LATENCY + 300);
+    if (model.queued_beats() != 3) report_error($sformatf("%0d keystream beats queued, expected the waiting set", model.queued_beats()));
+
+    // The response frees the tag, the set is stored and the FIFO empties
+    partner.respond(read, FAULT_NONE);
+    waited = 0;
+    while (model.queued_beats() > 0 && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    $display("bench: set for tag %0d stored by cycle %0d, link idle again", read.tag, core_cycle);
+    cycles(140);
+    gate_watch = 0;
+    wait_quiet();
+    check_registers(1);
+    keystream.auto_fill = 1;
+  endtask
+
+  // Beat order of a stale response and the matching response behind it
+  // Cycles are counted from the stale response's header on link_rx_flit.
+
+  // Data flit offsets from a response header: gapless, first flit late, gaps inside, last flit late, one gap
+  int flit_patterns [5][4] = '{'{1, 2, 3, 4}, '{2, 3, 4, 5}, '{1, 3, 4, 6}, '{1, 2, 3, 6}, '{1, 2, 4, 5}};
+
+  // Fabric stalls, first cycle and length: none, over beats 1 and 2, over the last beat, from cycle 4
+  int stall_windows [4][2] = '{'{0, 0}, '{6, 3}, '{8, 4}, '{4, 3}};
+
+  // Beats taken on the fabric while order_watch is set
+  bit order_watch = 0;
+  longint order_cycles[$];
+  bit [63:0] order_headers[$];
+  block_t order_data[$];
+
+  int order_cases;
+  int order_misses;
+  int order_timed;
+  int order_ahead_cases;
+  int order_ahead_waiting;
+
+  always @(negedge clk_core) begin
+    if (order_watch && fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1) begin
+      order_cycles.push_back(core_cycle);
+      order_headers.push_back(fab_rsp_header);
+      order_data.push_back(fab_rsp_data);
+    end
+  end
+
+  // Beats of one source and transaction, as beat@cycle, p for poison
+  function automatic string order_text(bit [15:0] identity, longint origin);
+    string text;
+    text = "";
+    foreach (order_headers[i]) begin
+      if ({order_headers[i][11:4], order_headers[i][19:12]} != identity) continue;
+      text = {text, $sformatf("%s%0d%s@%0d", text.len() > 0 ? " " : "", order_headers[i][21:20],
+                              order_headers[i][23] ? "p" : "", order_cycles[i] - origin)};
+    end
+    return text;
+  endfunction
+
+  // Cycle of the n-th beat of a source and transaction, or -1
+  function automatic longint order_cycle(bit [15:0] identity, int n);
+    int count;
+    count = 0;
+    foreach (order_headers[i]) begin
+      if ({order_headers[i][11:4], order_headers[i][19:12]} != identity) continue;
+      if (count == n) return order_cycles[i];
+      count++;
+    end
+    return -1;
+  endfunction
+
+  // The beats of a source and transaction are whole responses in beat order: with stale set, the
+  // stale response (last beat poisoned, STALE) and then the matching one, else one response
+  function automatic bit order_kept(bit [15:0] identity, line_t data, bit stale);
+    int count;
+    count = 0;
+    foreach (order_headers[i]) begin
+      bit [63:0] header;
+      bit [1:0] beat;
+      bit poisoned;
+      header = order_headers[i];
+      if ({header[11:4], header[19:12]} != identity) continue;
+      beat = 2'(count);
+      poisoned = stale && count == 3;
+      count++;
+      if (count > (stale ? 8 : 4)) return 0;
+      if (header[3:0] != OP_READ || header[21:20] != beat || header[22] != (beat == 3) || header[23] != poisoned) return 0;
+      if (header[27:24] != (poisoned ? ST_STALE : ST_OK) || order_data[i] != data[beat]) return 0;
+    end
+    return count == (stale ? 8 : 4);
+  endfunction
+
+  // One case: the stale response, its matching response spacing cycles behind, and with ahead set
+  // another read's response before them (1: header in cycle -5, 2: in cycle -6 with its last flit in -1)
+  task automatic stale_order_case(int spacing, int stale_pattern, int matching_pattern, int stall, int ahead);
+    read_record other;
+    read_record read;
+    response_packet valid;
+    response_packet stale;
+    response_packet packet;
+    longint when[$];
+    longint origin;
+    longint stall_from;
+    longint stall_to;
+    longint stale_last;
+    longint matching_first;
+    int total;
+    int sent;
+    int waited;
+    bit kept;
+    string setting;
+    string text;
+    order_cases++;
+    setting = $sformatf("spacing %0d, flits %0d %0d %0d %0d and %0d %0d %0d %0d, ", spacing,
+                        flit_patterns[stale_pattern][0], flit_patterns[stale_pattern][1], flit_patterns[stale_pattern][2], flit_patterns[stale_pattern][3],
+                        flit_patterns[matching_pattern][0], flit_patterns[matching_pattern][1], flit_patterns[matching_pattern][2], flit_patterns[matching_pattern][3]);
+    setting = {setting, stall_windows[stall][1] > 0
+               ? $sformatf("ready low %0d to %0d", stall_windows[stall][0], stall_windows[stall][0] + stall_windows[stall][1] - 1)
+               : "ready high", ahead == 0 ? "" : ahead == 1 ? ", read ahead from -5" : ", read ahead from -6"};
+
+    // Take the reads out of the partner's schedule, the one ahead first
+    other = null;
+    if (ahead > 0) begin
+      held_read(other);
+      if (other == null) return;
+    end
+    held_read(read);
+    if (read == null) return;
+    valid = partner.make_response(read, FAULT_NONE);
+    stale = with_sequence(valid, read.sequence_number ^ (16'h1 << (order_cases % 16)));
+
+    // Start with every receive credit at the partner, so no flit waits for one
+    waited = 0;
+    while (partner.rx_credits < RX_BUFFER_FLITS && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    if (partner.rx_credits < RX_BUFFER_FLITS)
+      report_error($sformatf("stale order case %0d: link partner holds %0d receive credits before the case", order_cases, partner.rx_credits));
+
+    // Queue the packets with the cycle of each flit
+    origin = core_cycle + 2 + (ahead == 2 ? 6 : ahead == 1 ? 5 : 0);
+    when.delete();
+    partner.gap_percent = 100;
+    if (ahead > 0) begin
+      packet = partner.make_response(other, FAULT_NONE);
+      partner.queue_packet(packet);
+      when.push_back(origin - 4 - ahead);
+      for (int k = 0; k < 4; k++) when.push_back(origin - ((ahead == 2 && k == 3) ? 1 : 3 + ahead - k));
+    end
+    partner.queue_packet(stale);
+    when.push_back(origin);
+    for (int k = 0; k < 4; k++) when.push_back(origin + flit_patterns[stale_pattern][k]);
+    partner.queue_packet(valid);
+    when.push_back(origin + spacing);
+    for (int k = 0; k < 4; k++) when.push_back(origin + spacing + flit_patterns[matching_pattern][k]);
+
+    // Send each flit in its cycle, and hold fab_rsp_ready low over the stall
+    order_cycles.delete();
+    order_headers.delete();
+    order_data.delete();
+    order_watch = 1;
+    total = when.size();
+    sent = 0;
+    stall_from = origin + stall_windows[stall][0];
+    stall_to = stall_from + stall_windows[stall][1];
+    while ((sent < total || core_cycle + 1 < stall_to) && core_cycle < origin + 200) begin
+      partner.gap_percent = (sent < total && core_cycle + 1 >= when[sent]) ? 0 : 100;
+      fabric.ready_hold = core_cycle + 1 >= stall_from && core_cycle + 1 < stall_to;
+      cycles(1);
+      if (partner.rx_queue.size() < total - sent) begin
+        if (core_cycle != when[sent])
+          report_error($sformatf("stale order case %0d: flit %0d on the link in cycle %0d, planned for %0d",
+                                 order_cases, sent, core_cycle - origin, when[sent] - origin));
+        sent++;
+      end
+    end
+    partner.gap_percent = 0;
+    fabric.ready_hold = 0;
+    wait_delivered();
+    order_watch = 0;
+
+    // Check the order of both reads' beats
+    text = order_text(read.request.identity(), origin);
+    if (other != null) text = {text, "; read ahead ", order_text(other.request.identity(), origin)};
+    kept = order_kept(read.request.identity(), valid.plaintext, 1);
+    if (!kept) begin
+      order_misses++;
+      $display("bench: stale order case %0d: %s: %s, OUT OF ORDER", order_cases, setting, text);
+      report_error($sformatf("stale order case %0d: beats of read %s tag %0d were %s, expected the stale response's beats 0 to 3 before any of the matching response",
+                             order_cases, read.request.describe(), read.tag, order_text(read.request.identity(), origin)));
+    end else begin
+      $display("bench: stale order case %0d: %s: %s", order_cases, setting, text);
+    end
+    if (other != null) begin
+      order_ahead_cases++;
+      if (!order_kept(other.request.identity(), packet.plaintext, 0))
+        report_error($sformatf("stale order case %0d: beats of the read ahead %s were %s", order_cases, other.request.describe(),
+                               order_text(other.request.identity(), origin)));
+      else if (order_cycle(other.request.identity(), 3) > order_cycle(read.request.identity(), 0)) order_ahead_waiting++;
+    end
+
+    // Gapless flits at full rate: the stale last beat by cycle 9, and the matching first beat in its cycle 5
+    if (kept && stale_pattern == 0 && flit_patterns[matching_pattern][0] == 1 && stall == 0 && ahead == 0) begin
+      order_timed++;
+      stale_last = order_cycle(read.request.identity(), 3) - origin;
+      matching_first = order_cycle(read.request.identity(), 4) - origin;
+      if (stale_last < 0 || stale_last > 9)
+        report_error($sformatf("stale order case %0d: stale last beat in cycle %0d, expected by cycle 9", order_cases, stale_last));
+      if (matching_first < 0 || matching_first > spacing + 5)
+        report_error($sformatf("stale order case %0d: first beat of the matching response in cycle %0d, expected by cycle %0d",
+                               order_cases, matching_first, spacing + 5));
+    end
+
+    // Check that both tags are released, and that STATUS counts no tag PENDING or RESPONSE
+    if (model.pending[read.tag] != null)
+      report_error($sformatf("stale order case %0d: tag %0d not released after the matching response", order_cases, read.tag));
+    if (other != null) begin
+      if (model.pending[other.tag] != null)
+        report_error($sformatf("stale order case %0d: tag %0d of the read ahead not released", order_cases, other.tag));
+    end
+    wait_keystream_drained();
+    check_status_exact();
+  endtask
+
+  task automatic test_stale_order(bit fresh);
+    int first_checked;
+    int waiting_checked;
+    if (!model.stepping_a1) begin
+      report_error("test stale_order needs +stepping=a1");
+      return;
+    end
+    stale_settings();
+    keystream.auto_fill = 1;
+    if (fresh) power_up();
+    else wait_quiet();
+    configure();
+    wait_free_tags(16);
+    order_cases = 0;
+    order_misses = 0;
+    order_timed = 0;
+    order_ahead_cases = 0;
+    order_ahead_waiting = 0;
+    first_checked = model.output_first_checked;
+    waiting_checked = model.output_waiting_checked;
+    model.output_watch = 1;
+
+    $display("bench: stale response, then the matching one 5 to 12 cycles behind, with and without a fabric stall");
+    for (int stall = 0; stall < 4; stall++)
+      for (int spacing = 5; spacing <= 12; spacing++) stale_order_case(spacing, 0, 0, stall, 0);
+
+    $display("bench: gaps in the matching response's flits");
+    for (int pattern = 1; pattern < 5; pattern += 3)
+      for (int stall = 0; stall < 3; stall += 2)
+        for (int spacing = 5; spacing <= 12; spacing++) stale_order_case(spacing, 0, pattern, stall, 0);
+
+    $display("bench: gaps in the stale response's flits");
+    for (int pattern = 1; pattern < 4; pattern++)
+      for (int stall = 0; stall < 2; stall++)
+        for (int spacing = flit_patterns[pattern][3] + 1; spacing <= 12; spacing++) stale_order_case(spacing, pattern, 0, stall, 0);
+
+    $display("bench: another read's response ahead, its last beat waiting for its tag check");
+    for (int ahead = 1; ahead < 3; ahead++)
+      for (int stall = 0; stall < 3; stall += 2)
+        for (int spacing = 5; spacing <= 12; spacing++) stale_order_case(spacing, 0, 0, stall, ahead);
+
+    model.output_watch = 0;
+    wait_quiet();
+    check_registers(1);
+    $display("bench: stale order: %0d cases, %0d out of order, %0d timed at full rate; the read ahead still waiting at the stale first beat in %0d of %0d",
+             order_cases, order_misses, order_timed, order_ahead_waiting, order_ahead_cases);
+    $display("bench: stale order: %0d first beats due in cycle 5 and %0d cycles with ready high and a beat waiting, checked",
+             model.output_first_checked - first_checked, model.output_waiting_checked - waiting_checked);
+    if (order_ahead_cases > 0 && order_ahead_waiting == 0)
+      report_error("stale order: no case had the read ahead still waiting for its tag check");
+  endtask
