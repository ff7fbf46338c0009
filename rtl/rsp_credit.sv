// Receive credit return

module rsp_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flit_received,
  input  logic       flit_released,
  input  logic       hash_done,
  input  logic [4:0] hash_id,
  input  logic       output_done,
  input  logic [4:0] output_id,
  input  logic [2:0] next_remaining,
  input  logic [2:0] next_held,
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

  // Count credits held by the partner
  // The credit on the pin and the flit in the input register both count as held.
  logic [4:0] given;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      given <= '0;
    end else begin
      given <= given + {4'b0, credit_return} - {4'b0, flit_received};
    end
  end

  // Bound the headers the partner can send
  // Each response from its header to its last beat needs a check queue entry. With one more
  // credit the partner could send the rest of its packet and then a header every five flits,
  // so the credits past the current packet may hold 5 for each free entry. The bound is taken
  // from the next state, so that it is a register here.
  logic [4:0] limit;
  logic [4:0] room;

  always_comb begin
    case (next_held)
      3'd0: begin
        limit = 5'd20;
      end
      3'd1: begin
        limit = 5'd15;
      end
      3'd2: begin
        limit = 5'd10;
      end
      3'd3: begin
        limit = 5'd5;
      end
      default: begin
        limit = 5'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 5'd20;
    end else begin
      room <= limit + {2'b0, next_remaining};
    end
  end

  assign credit_return = owed != 5'd0 && given < room;
  assign busy = hash_event || output_event || release_event || finished != 2'd0 || owed != 5'd0;

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, owed} + {1'b0, given} <= 6'd16);

endmodule
