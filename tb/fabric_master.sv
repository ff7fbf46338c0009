// Fabric master for the bench

module fabric_master (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_header,
  output logic [127:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [63:0]  rsp_header,
  input  logic [127:0] rsp_data
);
  import georgette_model_pkg::*;

  fabric_request requests[$];
  random_source random = new(64'h51);
  int beat;
  int gap_left;

  // Settings
  int request_gap_percent;
  int request_gap_high;
  int beat_gap_percent;
  int ready_percent;
  bit ready_hold;
  longint request_spacing;

  // Offer the first queued beat at this edge, even in reset (edge n is the one after which core_cycle is n)
  longint offer_edge;

  // Edge at which the last request's first beat was taken
  longint last_start;

  // Figures
  longint last_read_done;
  longint read_done_first;
  longint read_done_count;
  bit measure_reads;
  longint held_cycles;
  longint window_cycles;

  // Response stability
  bit stalled;
  bit [63:0] stalled_header;
  bit [127:0] stalled_data;

  // Power-up state and settings
  function void power_on();
    requests.delete();
    beat = 0;
    gap_left = 0;
    request_gap_percent = 0;
    request_gap_high = 0;
    beat_gap_percent = 0;
    ready_percent = 100;
    ready_hold = 0;
    request_spacing = 0;
    offer_edge = -1;
    last_start = -1000;
    last_read_done = 0;
    read_done_first = 0;
    read_done_count = 0;
    measure_reads = 0;
    held_cycles = 0;
    window_cycles = 0;
    stalled = 0;
    stalled_header = '0;
    stalled_data = '0;
    req_valid = 0;
    req_header = '0;
    req_data = '0;
    rsp_ready = 0;
  endfunction

  function void seed(bit [63:0] value);
    random = new(value ^ 64'h51);
  endfunction

  function void submit(fabric_request request);
    requests.push_back(request);
  endfunction

  function void flush();
    requests.delete();
    beat = 0;
    gap_left = 0;
  endfunction

  function int queued();
    return requests.size();
  endfunction

  function longint spacing_of(fabric_request request);
    return (request.spacing >= 0) ? request.spacing : request_spacing;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stalled = 0;
      if (core_cycle + 1 == offer_edge && requests.size() > 0) begin
        req_valid <= 1;
        req_header <= requests[0].beat_header(0);
        req_data <= requests[0].data[0];
      end else begin
        req_valid <= 0;
      end
    end else begin
      if (measure_reads) begin
        window_cycles++;
        if (req_valid && !req_ready) held_cycles++;
      end

      // Take an accepted beat
      if (req_valid && req_ready && requests.size() > 0) begin
        if (beat == 0) begin
          requests[0].first_beat_cycle = core_cycle;
          last_start = core_cycle;
        end
        if (beat == requests[0].beats() - 1) begin
          fabric_request done;
          done = requests.pop_front();
          model.request_accepted(done);
          beat = 0;
          gap_left = random.chance(request_gap_percent) ? random.range(1, request_gap_high) : 0;
        end else begin
          beat++;
          if (random.chance(beat_gap_percent)) gap_left = random.range(1, 3);
        end
      end

      model.port_partial = beat != 0;

      // Offer the next beat, held until taken, with first beats spaced
      if (req_valid && !req_ready) begin
        req_valid <= 1;
      end else if (requests.size() > 0 && gap_left == 0 && (beat != 0 || core_cycle + 1 >= last_start + spacing_of(requests[0]))) begin
        req_valid <= 1;
        req_header <= requests[0].beat_header(beat);
        req_data <= requests[0].data[beat];
      end else begin
        req_valid <= 0;
        req_header <= {random.next64()};
        req_data <= random.block();
        if (gap_left > 0) gap_left--;
      end

      // Response beats
      model.fabric_cycle(rsp_valid, rsp_ready, rsp_header);
      if (stalled) begin
        if (!rsp_valid || rsp_header != stalled_header || rsp_data != stalled_data)
          report_error($sformatf("fabric response beat changed while held: %016h to %016h", stalled_header, rsp_header));
      end
      if (rsp_valid) model.fabric_valid(rsp_header);
      if (rsp_valid && rsp_ready) begin
        model.fabric_beat(rsp_header, rsp_data);
        if (rsp_header[3:0] == OP_READ && rsp_header[22] && rsp_header[21:20] == 3) begin
          if (measure_reads) begin
            if (read_done_count == 0) read_done_first = core_cycle;
            read_done_count++;
            last_read_done = core_cycle;
          end
        end
      end
      stalled = rsp_valid && !rsp_ready;
      stalled_header = rsp_header;
      stalled_data = rsp_data;
    end
    rsp_ready <= !ready_hold && random.chance(ready_percent);
  end

endmodule
