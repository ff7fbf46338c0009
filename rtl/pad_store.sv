// Pad store

module pad_store (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         rsp_hdr_valid,
  input  logic         rsp_hdr_accept,
  input  logic [7:0]   rsp_hdr_tag,
  output logic         rsp_pads_valid,
  output logic [639:0] rsp_pads,

  input  logic         req_lookup_valid,
  input  logic [7:0]   req_lookup_tag,
  output logic         req_lookup_grant,
  output logic         req_pads_valid,
  output logic [639:0] req_pads,

  input  logic [7:0]   head_tag,
  input  logic [2:0]   head_pos,
  input  logic [255:0] head_data,
  input  logic         fill_store,
  output logic         fill_grant,

  input  logic         fifo_nonempty
);

  // Gate the store clock
  // A fill opens the gate from a registered copy of the request and is granted only
  // while the gate is known to be open, because the fill rule settles too late for it.
  logic       store_clk;
  logic       request_any;
  logic [4:0] idle_count;
  logic       fill_seen;
  logic       fill_open;
  logic       prefetch_tie;
  logic       prefetch_hold;
  logic       gate_enable;

  assign request_any = rsp_hdr_valid || req_lookup_valid || fill_store;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      idle_count <= '0;
    end else if (request_any) begin
      idle_count <= 5'd16;
    end else if (idle_count != '0) begin
      idle_count <= idle_count - 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_seen <= 1'b0;
    end else begin
      fill_seen <= fill_store;
    end
  end

  assign fill_open = fill_seen || (idle_count != '0);

  // Tie off the prefetch hold
  // Stepping A1 moves this input from the tie to fifo_nonempty in metal, so both the
  // tie cell and the gate behind it must stay in the netlist.
  tie_low u_prefetch_tie (
    .low (prefetch_tie)
  );

  assign prefetch_hold = prefetch_tie && fifo_nonempty;
  assign gate_enable = rsp_hdr_valid || req_lookup_valid || fill_open || !rst_core_n || prefetch_hold;

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Arbitrate each parity
  // A decoded header holds its parity whether or not it is accepted, because the accept
  // arrives late. Only the chip enables wait for it.
  logic [1:0] response_block;
  logic [1:0] response_lookup;
  logic [1:0] request_lookup;
  logic [1:0] fill_write;
  logic       fill_parity;

  assign fill_parity = head_tag[0];

  for (genvar parity = 0; parity < 2; parity++) begin : gen_arbiter
    assign response_block[parity] = rsp_hdr_valid && (rsp_hdr_tag[0] == parity[0]);
    assign response_lookup[parity] = rsp_hdr_accept && (rsp_hdr_tag[0] == parity[0]);
    assign request_lookup[parity] = req_lookup_grant && (req_lookup_tag[0] == parity[0]);
    assign fill_write[parity] = fill_grant && (fill_parity == parity[0]);
  end

  assign req_lookup_grant = req_lookup_valid && !response_block[req_lookup_tag[0]];
  assign fill_grant = fill_store && fill_open && !response_block[fill_parity] && !request_lookup[fill_parity];

  // Select fill banks
  logic [4:0] fill_banks;

  always_comb begin
    case (head_pos)
      3'd0:    fill_banks = 5'b00011;
      3'd2:    fill_banks = 5'b01100;
      3'd4:    fill_banks = 5'b10000;
      default: fill_banks = 5'b00000;
    endcase
  end

  // Register macro access
  logic [6:0] bank_address [2];
  logic [4:0] bank_enable [2];
  logic       bank_write [2];

  for (genvar parity = 0; parity < 2; parity++) begin : gen_access
    always_ff @(posedge store_clk) begin
      if (!rst_core_n) begin
        bank_enable[parity] <= '0;
        bank_write[parity] <= 1'b0;
      end else begin
        bank_enable[parity] <= '0;
        bank_write[parity] <= 1'b0;
        if (response_lookup[parity] || request_lookup[parity]) begin
          bank_enable[parity] <= '1;
        end else if (fill_write[parity]) begin
          bank_enable[parity] <= fill_banks;
          bank_write[parity] <= 1'b1;
        end
      end
    end

    always_ff @(posedge store_clk) begin
      if (response_block[parity]) begin
        bank_address[parity] <= rsp_hdr_tag[7:1];
      end else if (request_lookup[parity]) begin
        bank_address[parity] <= req_lookup_tag[7:1];
      end else if (fill_write[parity]) begin
        bank_address[parity] <= head_tag[7:1];
      end
    end
  end

  // Register fill data
  logic [127:0] fill_low;
  logic [127:0] fill_high;

  always_ff @(posedge store_clk) begin
    if (fill_grant) begin
      fill_low <= head_data[127:0];
    end
  end

  always_ff @(posedge store_clk) begin
    if (fill_grant && !head_pos[2]) begin
      fill_high <= head_data[255:128];
    end
  end

  // Track lookups to the macro output
  logic response_access;
  logic response_parity;
  logic response_read_parity;
  logic request_access;
  logic request_parity;
  logic request_read_parity;

  always_ff @(posedge store_clk) begin
    if (!rst_core_n) begin
      response_access <= 1'b0;
      rsp_pads_valid <= 1'b0;
      request_access <= 1'b0;
      req_pads_valid <= 1'b0;
    end else begin
      response_access <= rsp_hdr_accept;
      rsp_pads_valid <= response_access;
      request_access <= req_lookup_grant;
      req_pads_valid <= request_access;
    end
  end

  always_ff @(posedge store_clk) begin
    if (rsp_hdr_valid) begin
      response_parity <= rsp_hdr_tag[0];
    end
    if (response_access) begin
      response_read_parity <= response_parity;
    end
    if (req_lookup_grant) begin
      request_parity <= req_lookup_tag[0];
    end
    if (request_access) begin
      request_read_parity <= request_parity;
    end
  end

  // Name macros by position, parity and half
  logic [639:0] read_even;
  logic [639:0] read_odd;
  sram_128x64 u_bank_p0_e_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_even[63:0])
  );

  sram_128x64 u_bank_p0_e_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_even[127:64])
  );

  sram_128x64 u_bank_p1_e_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][1]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_high[63:0]),
    .rd_out  (read_even[191:128])
  );

  sram_128x64 u_bank_p1_e_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][1]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_high[127:64]),
    .rd_out  (read_even[255:192])
  );

  sram_128x64 u_bank_p2_e_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][2]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_even[319:256])
  );

  sram_128x64 u_bank_p2_e_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][2]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_even[383:320])
  );

  sram_128x64 u_bank_p3_e_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][3]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_high[63:0]),
    .rd_out  (read_even[447:384])
  );

  sram_128x64 u_bank_p3_e_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][3]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_high[127:64]),
    .rd_out  (read_even[511:448])
  );

  sram_128x64 u_bank_p4_e_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][4]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_even[575:512])
  );

  sram_128x64 u_bank_p4_e_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[0][4]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_even[639:576])
  );

  sram_128x64 u_bank_p0_o_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][0]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_odd[63:0])
  );

  sram_128x64 u_bank_p0_o_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][0]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_odd[127:64])
  );

  sram_128x64 u_bank_p1_o_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_high[63:0]),
    .rd_out  (read_odd[191:128])
  );

  sram_128x64 u_bank_p1_o_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_high[127:64]),
    .rd_out  (read_odd[255:192])
  );

  sram_128x64 u_bank_p2_o_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][2]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_odd[319:256])
  );

  sram_128x64 u_bank_p2_o_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][2]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_odd[383:320])
  );

  sram_128x64 u_bank_p3_o_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][3]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_high[63:0]),
    .rd_out  (read_odd[447:384])
  );

  sram_128x64 u_bank_p3_o_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][3]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_high[127:64]),
    .rd_out  (read_odd[511:448])
  );

  sram_128x64 u_bank_p4_o_lo (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][4]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[63:0]),
    .rd_out  (read_odd[575:512])
  );

  sram_128x64 u_bank_p4_o_hi (
    .clk     (store_clk),
    .ce_in   (bank_enable[1][4]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (fill_low[127:64]),
    .rd_out  (read_odd[639:576])
  );

  // Select parity
  assign rsp_pads = response_read_parity ? read_odd : read_even;
  assign req_pads = request_read_parity ? read_odd : read_even;

endmodule
