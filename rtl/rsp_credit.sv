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
  input  logic [2:0] packet_remaining,
  input  logic [2:0] responses_held,
  input  logic       credit_out,
  output logic       credit_return
);

  // Mark data flits half done
  // A data flit is finished once both the GHASH and the fabric output are done with it, in
  // either order. Identifiers wrap at 32, twice the credits, because only first beats pass
  // older beats, so an unfinished flit is never 32 kept flits behind the newest one.
  logic [31:0] hash_marked;
  logic [31:0] output_marked;
  logic        same_flit;
  logic        hash_finishes;
  logic        output_finishes;

  assign same_flit = hash_done && output_done && hash_id == output_id;
  assign hash_finishes = hash_done && (output_marked[hash_id] || same_flit);
  assign output_finishes = output_done && hash_marked[output_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_marked <= '0;
      output_marked <= '0;
    end else begin
      if (hash_done) begin
        if (output_marked[hash_id]) begin
          output_marked[hash_id] <= 1'b0;
        end else if (!same_flit) begin
          hash_marked[hash_id] <= 1'b1;
        end
      end
      if (output_done && !same_flit) begin
        if (hash_marked[output_id]) begin
          hash_marked[output_id] <= 1'b0;
        end else begin
          output_marked[output_id] <= 1'b1;
        end
      end
    end
  end

  // Count credits owed
  // Reset leaves all 16 owed, so they go back one a cycle.
  logic [4:0] owed;
  logic [1:0] finished;

  assign finished = {1'b0, flit_released} + {1'b0, hash_finishes} + {1'b0, output_finishes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd16;
    end else begin
      owed <= owed + {3'b0, finished} - {4'b0, credit_return};
    end
  end

  // Count credits held by the partner
  // The flit in the input register still counts as outstanding, like the packet position.
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'b0, credit_out} - {4'b0, flit_received};
    end
  end

  // Bound the headers the partner can send
  // Each header needs a check queue entry. With one more credit the partner could send the
  // rest of its packet and then a header every five flits, and those headers together with
  // the responses already held must fit the four entries.
  logic [4:0] reach;
  logic [4:0] first_header;
  logic [2:0] headers;

  assign reach = outstanding + {4'b0, credit_out} + 5'd1;
  assign first_header = {2'b0, packet_remaining};

  always_comb begin
    headers = '0;
    for (int packet = 0; packet < 4; packet++) begin
      if (reach > first_header + 5'(5 * packet)) begin
        headers = headers + 3'd1;
      end
    end
  end

  assign credit_return = owed != 5'd0 && {1'b0, responses_held} + {1'b0, headers} <= 4'd4;

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, owed} + {1'b0, outstanding} <= 6'd16);

endmodule
