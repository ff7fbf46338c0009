// Response beat queue

module rsp_beat_queue #(
  parameter int WIDTH = 155
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_beat,
  input  logic             push,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_beat,
  output logic             empty
);

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       head_pointer;
  logic [4:0]       tail_pointer;

  // Write the tail slot
  // The tail slot is written whenever a beat is offered and only the pointer waits for the push,
  // so the fabric ready input reaches the pointer alone and not the enables of the storage.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      storage[tail_pointer[3:0]] <= write_beat;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      if (push) begin
        tail_pointer <= tail_pointer + 5'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 5'd1;
      end
    end
  end

  assign empty = head_pointer == tail_pointer;
  assign head_valid = !empty;
  assign head_beat = storage[head_pointer[3:0]];

  // Check the bounds
  logic [4:0] occupancy;

  assign occupancy = tail_pointer - head_pointer;

  push_has_beat: assert property (@(posedge clk) disable iff (!rst_n) push |-> write_enable);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> occupancy != 5'd16);
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty);

endmodule
