// Receive credit return

module rsp_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flit_released,
  input  logic       hash_done,
  input  logic [4:0] hash_id,
  input  logic       output_done,
  input  logic [4:0] output_id,
  input  logic [1:0] responses_freed,
  output logic       credit_return,
  output logic       busy
);

  // Register the events
  logic       hash_event;
  logic [4:0] hash_event_id;
  logic       output_event;
  logic [4:0] output_event_id;
  logic       release_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_event <= 1'b0;
      output_event <= 1'b0;
      release_event <= 1'b0;
    end else begin
      hash_event <= hash_done;
      output_event <= output_done;
      release_event <= flit_released;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_done) begin
      hash_event_id <= hash_id;
    end
    if (output_done) begin
      output_event_id <= output_id;
    end
  end

  // Mark data flits half done
  // A data flit is finished once both the GHASH and the fabric output are done with it, in
  // either order. Identifiers wrap at 32, twice the credits, because only first beats pass
  // older beats, so an unfinished flit is never 32 kept flits behind the newest one.
  logic [31:0] hash_marked;
  logic [31:0] output_marked;
  logic        same_flit;
  logic        hash_finishes;
  logic        output_finishes;

  assign same_flit = hash_event && output_event && hash_event_id == output_event_id;
  assign hash_finishes = hash_event && (output_marked[hash_event_id] || same_flit);
  assign output_finishes = output_event && hash_marked[output_event_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_marked <= '0;
      output_marked <= '0;
    end else begin
      for (int flit = 0; flit < 32; flit++) begin
        if (hash_event && hash_event_id == 5'(flit)) begin
          hash_marked[flit] <= !output_marked[flit] && !same_flit;
          output_marked[flit] <= 1'b0;
        end else if (output_event && output_event_id == 5'(flit)) begin
          hash_marked[flit] <= 1'b0;
          output_marked[flit] <= !hash_marked[flit];
        end
      end
    end
  end

  // Count finished flits
  logic [1:0] finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      finished <= {1'b0, release_event} + {1'b0, hash_finishes} + {1'b0, output_finishes};
    end
  end

  // Count credits owed
  // Reset leaves all 16 owed, so they go back one a cycle.
  logic [4:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd16;
    end else begin
      owed <= owed + {3'b0, finished} - {4'b0, credit_return};
    end
  end

  // Keep the allowance of the check queue
  // Each response from its header to its last beat needs a check queue entry, and a header
  // can follow only after the five flits of the packet before it. Every flit and credit in
  // flight is therefore charged to one of four entries of five flits: a credit goes back only
  // while the allowance is positive, and each response that leaves or is dropped returns 5.
  logic [4:0] allowance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowance <= 5'd20;
    end else begin
      allowance <= allowance - {4'b0, credit_return} + 5'd5 * {3'b0, responses_freed};
    end
  end

  assign credit_return = owed != 5'd0 && allowance != 5'd0;
  assign busy = hash_event || output_event || release_event || finished != 2'd0 || owed != 5'd0;

  allowance_bounded: assert property (@(posedge clk) disable iff (!rst_n) allowance <= 5'd24);

endmodule
