// Response receive buffer

module rsp_receive_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [3:0]   write_slot,
  input  logic [127:0] write_flit,
  input  logic [3:0]   read_slot,
  input  logic         read_index,
  output logic [63:0]  read_digit
);

  logic [127:0] storage [16];

  // Store ciphertext flits
  always_ff @(posedge clk) begin
    if (write_enable) begin
      storage[write_slot] <= write_flit;
    end
  end

  // Select one port-order half
  logic [127:0] read_flit;
  logic [63:0]  read_half;

  assign read_flit = storage[read_slot];
  assign read_half = read_index ? read_flit[63:0] : read_flit[127:64];

  // Reverse into field order
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      read_digit[position] = read_half[63 - position];
    end
  end

endmodule
