// Georgette-IDE top

module georgette_ide #(
  parameter int REQ_DIGIT_BITS = 64
) (
  input  logic         clk_core,
  input  logic         clk_ks,
  input  logic         rst_core_n,
  input  logic         rst_ks_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [63:0]  fab_req_header,
  input  logic [127:0] fab_req_data,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [63:0]  fab_rsp_header,
  output logic [127:0] fab_rsp_data,

  output logic         link_tx_valid,
  output logic [127:0] link_tx_flit,
  input  logic         link_tx_credit,

  input  logic         link_rx_valid,
  input  logic [127:0] link_rx_flit,
  output logic         link_rx_credit,

  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [255:0] ks_data,
  input  logic [7:0]   ks_tag,
  input  logic [2:0]   ks_pos
);

  // Core reset register
  // The core reset is registered once here because it reaches every
  // clk_core register, and the port leaves too little of the cycle for that
  // tree. The keystream reset reaches few registers and is used as it comes.
  // The four port valid, ready and credit registers in u_req and u_rsp also take the pin
  // itself, so that they fall at the first edge of the reset. They are its only other loads.
  logic core_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  // Request path to the tag tracker
  logic         alloc_valid;
  logic [7:0]   alloc_tag;
  logic         alloc_take;
  logic         alloc_is_read;
  logic         reserve_read;
  logic         reserve_write;
  logic [7:0]   reserve_tag;
  logic [63:0]  reserve_record;

  // Request path to the pad store
  logic         req_lookup_valid;
  logic [7:0]   req_lookup_tag;
  logic         req_lookup_grant;
  logic         req_pads_valid;
  logic [639:0] req_pads;

  // Configuration access
  logic         cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   cfg_rsp_status;
  logic [127:0] cfg_rsp_rdata;
  logic         req_path_busy;
  logic [5:0]   tx_credits;

  // One-beat responses
  logic         onebeat_valid;
  logic [63:0]  onebeat_header;
  logic [127:0] onebeat_data;
  logic         onebeat_ready;

  // Response path
  logic         rsp_hdr_valid;
  logic [7:0]   rsp_hdr_tag;
  logic         rsp_hdr_accept;
  logic         rsp_hdr_pending;
  logic [63:0]  rsp_record;
  logic         rsp_stale_valid;
  logic [7:0]   rsp_stale_tag;
  logic         rsp_done_valid;
  logic [7:0]   rsp_done_tag;
  logic         rsp_done_stale;
  logic         rsp_pads_valid;
  logic [639:0] rsp_pads;
  logic         rsp_active;

  // Key schedule
  logic [4:0]   key_power_we;
  logic [127:0] key_power;
  logic         key_sched_done;
  logic         key_sched_start;

  // Configuration state
  logic         req_enable;
  logic         rsp_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         key_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] hash_h;
  logic [127:0] hash_h2;
  logic [127:0] hash_h3;
  logic [127:0] hash_h4;
  logic [127:0] hash_h5;
  logic [127:0] hash_lh;

  // Tag state
  logic [8:0]   free_count;
  logic [8:0]   busy_count;
  logic         tags_busy;

  // Keystream FIFO head and fill
  logic         head_valid;
  logic [7:0]   head_tag;
  logic [2:0]   head_pos;
  logic [255:0] head_data;
  logic         fifo_nonempty;
  logic         fill_store;
  logic         fill_discard;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         fill_wait;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fill_grant;

  // Event counts
  logic         cnt_writes_sent;
  logic         cnt_reads_sent;
  logic         cnt_writes_dropped;
  logic         cnt_reads_refused;
  logic         cnt_rsp_ok;
  logic         cnt_rsp_poisoned;
  logic         cnt_rsp_dropped;
  logic         cnt_pads_discarded;

  req_encryptor #(
    .DIGIT_BITS (REQ_DIGIT_BITS)
  ) u_req (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .rst_pin_n          (rst_core_n),
    .scan_en            (scan_en),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_header     (fab_req_header),
    .fab_req_data       (fab_req_data),
    .link_tx_valid      (link_tx_valid),
    .link_tx_flit       (link_tx_flit),
    .link_tx_credit     (link_tx_credit),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_take         (alloc_take),
    .alloc_is_read      (alloc_is_read),
    .reserve_read       (reserve_read),
    .reserve_write      (reserve_write),
    .reserve_tag        (reserve_tag),
    .reserve_record     (reserve_record),
    .req_lookup_valid   (req_lookup_valid),
    .req_lookup_tag     (req_lookup_tag),
    .req_lookup_grant   (req_lookup_grant),
    .req_pads_valid     (req_pads_valid),
    .req_pads           (req_pads),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rsp_status     (cfg_rsp_status),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .req_path_busy      (req_path_busy),
    .onebeat_valid      (onebeat_valid),
    .onebeat_header     (onebeat_header),
    .onebeat_data       (onebeat_data),
    .onebeat_ready      (onebeat_ready),
    .cnt_writes_sent    (cnt_writes_sent),
    .cnt_reads_sent     (cnt_reads_sent),
    .cnt_writes_dropped (cnt_writes_dropped),
    .cnt_reads_refused  (cnt_reads_refused),
    .tx_credits         (tx_credits),
    .req_enable         (req_enable),
    .hash_h2            (hash_h2),
    .hash_h3            (hash_h3),
    .hash_h4            (hash_h4),
    .hash_h5            (hash_h5),
    .hash_lh            (hash_lh)
  );

  rsp_decryptor u_rsp (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .rst_pin_n        (rst_core_n),
    .scan_en          (scan_en),
    .link_rx_valid    (link_rx_valid),
    .link_rx_flit     (link_rx_flit),
    .link_rx_credit   (link_rx_credit),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_header   (fab_rsp_header),
    .fab_rsp_data     (fab_rsp_data),
    .rsp_hdr_valid    (rsp_hdr_valid),
    .rsp_hdr_tag      (rsp_hdr_tag),
    .rsp_hdr_accept   (rsp_hdr_accept),
    .rsp_hdr_pending  (rsp_hdr_pending),
    .rsp_record       (rsp_record),
    .rsp_stale_valid  (rsp_stale_valid),
    .rsp_stale_tag    (rsp_stale_tag),
    .rsp_done_valid   (rsp_done_valid),
    .rsp_done_tag     (rsp_done_tag),
    .rsp_done_stale   (rsp_done_stale),
    .rsp_pads_valid   (rsp_pads_valid),
    .rsp_pads         (rsp_pads),
    .onebeat_valid    (onebeat_valid),
    .onebeat_header   (onebeat_header),
    .onebeat_data     (onebeat_data),
    .onebeat_ready    (onebeat_ready),
    .rsp_enable       (rsp_enable),
    .hash_h           (hash_h),
    .hash_h2          (hash_h2),
    .hash_h3          (hash_h3),
    .hash_h4          (hash_h4),
    .hash_h5          (hash_h5),
    .hash_lh          (hash_lh),
    .key_sched_start  (key_sched_start),
    .key_power_we     (key_power_we),
    .key_power        (key_power),
    .key_sched_done   (key_sched_done),
    .rsp_active       (rsp_active),
    .cnt_rsp_ok       (cnt_rsp_ok),
    .cnt_rsp_poisoned (cnt_rsp_poisoned),
    .cnt_rsp_dropped  (cnt_rsp_dropped)
  );

  pad_store u_pad (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .scan_en          (scan_en),
    .rsp_hdr_valid    (rsp_hdr_valid),
    .rsp_hdr_accept   (rsp_hdr_accept),
    .rsp_hdr_tag      (rsp_hdr_tag),
    .rsp_pads_valid   (rsp_pads_valid),
    .rsp_pads         (rsp_pads),
    .req_lookup_valid (req_lookup_valid),
    .req_lookup_tag   (req_lookup_tag),
    .req_lookup_grant (req_lookup_grant),
    .req_pads_valid   (req_pads_valid),
    .req_pads         (req_pads),
    .head_tag         (head_tag),
    .head_pos         (head_pos),
    .head_data        (head_data),
    .fill_store       (fill_store),
    .fill_grant       (fill_grant),
    .fifo_nonempty    (fifo_nonempty)
  );

  tag_tracker u_tag (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_take         (alloc_take),
    .alloc_is_read      (alloc_is_read),
    .reserve_read       (reserve_read),
    .reserve_write      (reserve_write),
    .reserve_tag        (reserve_tag),
    .reserve_record     (reserve_record),
    .rsp_hdr_valid      (rsp_hdr_valid),
    .rsp_hdr_tag        (rsp_hdr_tag),
    .rsp_hdr_accept     (rsp_hdr_accept),
    .rsp_hdr_pending    (rsp_hdr_pending),
    .rsp_record         (rsp_record),
    .rsp_stale_valid    (rsp_stale_valid),
    .rsp_stale_tag      (rsp_stale_tag),
    .rsp_done_valid     (rsp_done_valid),
    .rsp_done_tag       (rsp_done_tag),
    .rsp_done_stale     (rsp_done_stale),
    .rsp_active         (rsp_active),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_pos           (head_pos),
    .fill_store         (fill_store),
    .fill_discard       (fill_discard),
    .fill_wait          (fill_wait),
    .fill_grant         (fill_grant),
    .free_count         (free_count),
    .busy_count         (busy_count),
    .tags_busy          (tags_busy),
    .cnt_pads_discarded (cnt_pads_discarded)
  );

  ks_ingress u_ks (
    .clk_ks        (clk_ks),
    .rst_ks_n      (rst_ks_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .ks_data       (ks_data),
    .ks_tag        (ks_tag),
    .ks_pos        (ks_pos),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_pos      (head_pos),
    .head_data     (head_data),
    .fifo_nonempty (fifo_nonempty),
    .fill_grant    (fill_grant),
    .fill_discard  (fill_discard)
  );

  config_regs u_cfg (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rsp_status     (cfg_rsp_status),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .req_path_busy      (req_path_busy),
    .rsp_active         (rsp_active),
    .tags_busy          (tags_busy),
    .tx_credits         (tx_credits),
    .free_count         (free_count),
    .busy_count         (busy_count),
    .cnt_writes_sent    (cnt_writes_sent),
    .cnt_reads_sent     (cnt_reads_sent),
    .cnt_rsp_ok         (cnt_rsp_ok),
    .cnt_rsp_poisoned   (cnt_rsp_poisoned),
    .cnt_rsp_dropped    (cnt_rsp_dropped),
    .cnt_writes_dropped (cnt_writes_dropped),
    .cnt_reads_refused  (cnt_reads_refused),
    .cnt_pads_discarded (cnt_pads_discarded),
    .key_power_we       (key_power_we),
    .key_power          (key_power),
    .key_sched_done     (key_sched_done),
    .key_sched_start    (key_sched_start),
    .req_enable         (req_enable),
    .rsp_enable         (rsp_enable),
    .key_ready          (key_ready),
    .hash_h             (hash_h),
    .hash_h2            (hash_h2),
    .hash_h3            (hash_h3),
    .hash_h4            (hash_h4),
    .hash_h5            (hash_h5),
    .hash_lh            (hash_lh)
  );

  // Tie off the scan outputs
  // Tie cells are kept so that the chain stitching after placement finds a
  // driver to replace on every scan output.
  for (genvar chain = 0; chain < 32; chain++) begin : g_scan_out
    tie_low u_tie (
      .low (scan_out[chain])
    );
  end

endmodule
