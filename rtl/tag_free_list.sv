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
  logic [7:0] read_pointer;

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
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Count entries
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count <= '0;
    end else if (push_valid && !pop) begin
      count <= count + 9'd1;
    end else if (pop && !push_valid) begin
      count <= count - 9'd1;
    end
  end

  assign head_valid = count != '0;
  assign head_tag = entry[read_pointer];

  // Checks
  pop_when_empty : assert property (@(posedge clk_core) disable iff (!rst_core_n) pop |-> head_valid);
  push_when_full : assert property (@(posedge clk_core) disable iff (!rst_core_n) push_valid |-> (count != 9'd256 || pop));

endmodule
