// Tag free list

module tag_free_list (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       push_valid,
  input  logic [7:0] push_tag,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_tag,
  output logic [8:0] count
);

  logic [7:0] entry [256];
  logic [7:0] write_pointer;
  logic [7:0] second_pointer;

  // Write entries
  for (genvar index = 0; index < 256; index++) begin : gen_entry
    always_ff @(posedge clk_core) begin
      if (push_valid && write_pointer == index[7:0]) begin
        entry[index] <= push_tag;
      end
    end
  end

  // Advance pointers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      second_pointer <= 8'd1;
    end else if (pop) begin
      second_pointer <= second_pointer + 8'd1;
    end
  end

  // Hold the head in a register
  // The head is read from its own register so that the tag tracker can decode it early
  // in the cycle. A push into the slot that becomes the head is passed straight through,
  // and the last entry stays in place when it is taken, so the head is never unknown.
  logic [7:0] head_after_pop;

  assign head_after_pop = (push_valid && write_pointer == second_pointer) ? push_tag : entry[second_pointer];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_tag <= '0;
    end else if (pop && (push_valid || count != 9'd1)) begin
      head_tag <= head_after_pop;
    end else if (push_valid && count == '0) begin
      head_tag <= push_tag;
    end
  end

  // Count entries
  logic [8:0] count_up;
  logic [8:0] count_down;

  assign count_up = count + 9'd1;
  assign count_down = count - 9'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count <= '0;
    end else if (push_valid && !pop) begin
      count <= count_up;
    end else if (pop && !push_valid) begin
      count <= count_down;
    end
  end

  assign head_valid = count != '0;

  // Check the callers
  pop_when_empty : assert property (@(posedge clk_core) disable iff (!rst_core_n) pop |-> head_valid);
  push_when_full : assert property (@(posedge clk_core) disable iff (!rst_core_n) push_valid |-> (count != 9'd256 || pop));

endmodule
