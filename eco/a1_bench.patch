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
+      "+test=errors +seed=1 +last_seed=2 +stepping=a1",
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
@@ -2158,8 +2161,19 @@
       "idle": test_idle();
       "refill": test_refill();
       "protocol": test_protocol();
+      "stale": test_stale(1);
+      "prefetch": test_prefetch(1);
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
+
+    // A stepping's own test can follow in the same pass
+    if ($value$plusargs("then=%s", then_name)) begin
+      case (then_name)
+        "stale": test_stale(0);
+        "prefetch": test_prefetch(0);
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
@@ -1581,6 +1595,7 @@
       poison = header[23];
       status = header[27:24];
       if (header[63:28] != 0) report_error($sformatf("fabric response reserved bits in header %016h", header));
+      if (stale_beat(identity, beat, last, poison, status, data)) return;
       if (active.exists(identity)) begin
         read_expect expect_rsp;
         read_record read;
@@ -1613,18 +1628,40 @@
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
 
+    // A beat of a stale response, told apart from a later response with the same source and
+    // transaction by its beat index, data and verdict. Its tag is left as it is.
+    function bit stale_beat(bit [15:0] identity, bit [1:0] beat, bit last, bit poison, bit [3:0] status, block_t data);
+      foreach (stale_active[i]) begin
+        read_expect expect_rsp;
+        expect_rsp = stale_active[i];
+        if (expect_rsp.read.request.identity() != identity || expect_rsp.next_beat != beat || expect_rsp.data[beat] != data) continue;
+        if (beat != 3) begin
+          if (last || poison || status != 0) continue;
+          expect_rsp.next_beat = beat + 1;
+          return 1;
+        end
+        if (!last || !poison || status != ST_STALE) continue;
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
     function void onebeat_check(bit [63:0] header, block_t data);
       onebeat_expect expect_beat;
       fabric_request request;
@@ -1749,7 +1786,7 @@
 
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
@@ -0,0 +1,323 @@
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
