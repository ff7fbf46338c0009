// Port checks for the bench: reset states, unknowns, keystream ready

module port_checks (
  input  logic         clk_core,
  input  logic         clk_ks,
  input  logic         rst_core_n,
  input  logic         rst_ks_n,
  input  logic         fab_req_ready,
  input  logic         fab_rsp_valid,
  input  logic [63:0]  fab_rsp_header,
  input  logic [127:0] fab_rsp_data,
  input  logic         link_tx_valid,
  input  logic [127:0] link_tx_flit,
  input  logic         link_rx_credit,
  input  logic         ks_ready
);
  import georgette_model_pkg::*;

  bit core_low_before;
  int core_high_edges;
  bit core_reset_seen;
  int ks_low_edges;
  int ks_high_edges;
  bit ks_reset_seen;
  int ks_ready_wait;

  // Keystream ready after a FIFO clear
  int core_low_age;
  bit clear_possible;
  int both_low_edges;
  int ready_bound;
  int ready_rise_joint;
  int ready_rise_short;
  int ready_bounds_checked;

  // Core resets entered with outputs high, for the run summary
  int core_resets;
  int resets_request_ready;
  int resets_receive_credit;
  int resets_valid;
  int resets_all_high;

  // Power-up state
  function void power_on();
    core_low_before = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    ks_low_edges = 0;
    ks_high_edges = 0;
    ks_reset_seen = 0;
    ks_ready_wait = 0;
    core_low_age = 1000;
    clear_possible = 0;
    both_low_edges = 0;
    ready_bound = 0;
    ready_rise_joint = 0;
    ready_rise_short = 0;
    ready_bounds_checked = 0;
    core_resets = 0;
    resets_request_ready = 0;
    resets_receive_credit = 0;
    resets_valid = 0;
    resets_all_high = 0;
  endfunction

  // Core domain
  always @(posedge clk_core) begin
    // Check the outputs after every edge in reset, an unknown counting as high
    if (core_low_before && {fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit} !== 4'b0000)
      report_error($sformatf("core output not low after an edge in reset: fab_req_ready %b fab_rsp_valid %b link_tx_valid %b link_rx_credit %b",
                             fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit));

    // Check the outputs in the first cycle after the reset, which begins at the first edge with it high
    if (core_reset_seen && core_high_edges == 1 && {fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit} !== 4'b0000)
      report_error($sformatf("core output not low in the first cycle after the reset: fab_req_ready %b fab_rsp_valid %b link_tx_valid %b link_rx_credit %b",
                             fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit));

    // No unknowns once the reset has acted
    if (core_reset_seen && !core_low_before) begin
      if ($isunknown({fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit}))
        report_error("unknown value on a core valid, ready or credit output");
      if (fab_rsp_valid === 1'b1 && $isunknown({fab_rsp_header, fab_rsp_data}))
        report_error("unknown value in a valid fabric response beat");
      if (link_tx_valid === 1'b1 && $isunknown(link_tx_flit))
        report_error("unknown value in a valid link flit");
    end

    // Count the outputs high as the reset is asserted. The power-up reset is left out,
    // since the outputs hold no value before a reset has acted.
    if (!rst_core_n && !core_low_before && core_reset_seen) begin
      core_resets++;
      if (fab_req_ready === 1'b1) resets_request_ready++;
      if (link_rx_credit === 1'b1) resets_receive_credit++;
      if (fab_rsp_valid === 1'b1 || link_tx_valid === 1'b1) resets_valid++;
      if (fab_req_ready === 1'b1 && link_rx_credit === 1'b1 && (fab_rsp_valid === 1'b1 || link_tx_valid === 1'b1)) resets_all_high++;
    end

    // Track the reset
    if (!rst_core_n) begin
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_high_edges++;
    end
    core_low_before = !rst_core_n;
  end

  // Keystream domain
  always @(posedge clk_ks) begin
    if (!rst_ks_n) begin
      ks_low_edges++;
      ks_high_edges = 0;
      ks_reset_seen = 1;
    end else begin
      ks_high_edges++;
      if (ks_high_edges == 1) ks_low_edges = 0;
    end

    // Ready is low from the first edge of the reset and in the edge it ends
    if (ks_low_edges >= 2 || (ks_reset_seen && ks_high_edges == 1)) begin
      if (ks_ready !== 1'b0) report_error($sformatf("ks_ready %b during rst_ks_n", ks_ready));
    end
    if (ks_reset_seen && (ks_low_edges >= 2 || ks_high_edges > 0) && $isunknown(ks_ready))
      report_error("unknown value on ks_ready");

    // Note each keystream reset during or just after a core reset, which can empty the FIFO,
    // and how many clk_ks edges both resets were low at. The clk_ks side sees the core reset
    // for a few edges after rst_core_n rises, so a reset that ends six edges before still counts.
    if (rst_core_n) begin
      if (core_low_age < 1000) core_low_age++;
    end else core_low_age = 0;
    if (!rst_ks_n) begin
      if (ks_low_edges == 1) begin
        clear_possible = 0;
        both_low_edges = 0;
      end
      if (core_low_age <= 6) clear_possible = 1;
      if (!rst_core_n) both_low_edges++;
      ready_bound = 0;
    end else if (ks_high_edges == 1 && ks_reset_seen && clear_possible) begin
      ready_bound = (both_low_edges > 8) ? 14 : 17;
    end

    // Check that ready is high by the bound, unless the FIFO may be full. At the k-th edge
    // with rst_ks_n high this samples ks_ready in cycle k - 1.
    if (ready_bound > 0 && rst_ks_n && ks_high_edges >= 2) begin
      if (model.queued_beats() >= 4) begin
        ready_bound = 0;
      end else if (ks_ready === 1'b1) begin
        if (ready_bound == 14 && ks_high_edges - 1 > ready_rise_joint) ready_rise_joint = ks_high_edges - 1;
        if (ready_bound == 17 && ks_high_edges - 1 > ready_rise_short) ready_rise_short = ks_high_edges - 1;
        ready_bounds_checked++;
        ready_bound = 0;
      end else if (ks_high_edges - 1 >= ready_bound) begin
        report_error($sformatf("ks_ready still low in cycle %0d after rst_ks_n rose, after resets low together at %0d clk_ks edges",
                               ks_high_edges - 1, both_low_edges));
        ready_bound = 0;
      end
    end

    // Ready comes back while the FIFO has room
    if (rst_ks_n && rst_core_n && ks_reset_seen && ks_ready !== 1'b1 && model.queued_beats() < 4) ks_ready_wait++;
    else ks_ready_wait = 0;
    if (ks_ready_wait == 200) report_error("ks_ready low for 200 cycles with room in the keystream FIFO");
  end

endmodule
