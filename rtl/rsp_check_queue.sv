// Response check queue

module rsp_check_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [95:0] push_masked_tag,
  input  logic [7:0]  push_tag,
  input  logic        push_link_error,
  input  logic        push_disabled,
  input  logic        push_stale,
  input  logic        result_valid,
  input  logic [95:0] result_tag,
  input  logic        pop,
  output logic        head_checked,
  output logic        head_poison,
  output logic [3:0]  head_status,
  output logic [7:0]  head_tag,
  output logic        head_stale,
  output logic [2:0]  count
);

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_DISABLED = 4'd2;
  localparam logic [3:0] STATUS_TAG_FAIL = 4'd7;
  localparam logic [3:0] STATUS_LINK_ERROR = 4'd8;
  localparam logic [3:0] STATUS_STALE = 4'd9;

  logic [95:0] masked_tag [4];
  logic [7:0]  tag [4];
  logic [3:0]  link_error;
  logic [3:0]  disabled;
  logic [3:0]  stale;
  logic [3:0]  checked;
  logic [3:0]  tag_fail;

  logic [1:0] head_pointer;
  logic [1:0] check_pointer;
  logic [1:0] tail_pointer;

  // Store the context
  always_ff @(posedge clk) begin
    if (push) begin
      masked_tag[tail_pointer] <= push_masked_tag;
      tag[tail_pointer] <= push_tag;
      link_error[tail_pointer] <= push_link_error;
      disabled[tail_pointer] <= push_disabled;
      stale[tail_pointer] <= push_stale;
    end
  end

  // Compare the computed tag
  logic mismatch;

  assign mismatch = |(masked_tag[check_pointer] ^ result_tag);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      tag_fail[check_pointer] <= mismatch;
    end
  end

  // Mark entries checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= '0;
    end else begin
      if (push) begin
        checked[tail_pointer] <= 1'b0;
      end
      if (result_valid) begin
        checked[check_pointer] <= 1'b1;
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      check_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_pointer <= tail_pointer + 2'd1;
      end
      if (result_valid) begin
        check_pointer <= check_pointer + 2'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Give the verdict of the oldest response
  assign head_checked = checked[head_pointer];
  assign head_tag = tag[head_pointer];
  assign head_stale = stale[head_pointer];
  assign head_poison = stale[head_pointer] | link_error[head_pointer] | disabled[head_pointer] | tag_fail[head_pointer];

  always_comb begin
    if (stale[head_pointer]) begin
      head_status = STATUS_STALE;
    end else if (link_error[head_pointer]) begin
      head_status = STATUS_LINK_ERROR;
    end else if (disabled[head_pointer]) begin
      head_status = STATUS_DISABLED;
    end else if (tag_fail[head_pointer]) begin
      head_status = STATUS_TAG_FAIL;
    end else begin
      head_status = STATUS_OK;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count != 3'd4);
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> count != 3'd0 && head_checked);
  result_has_entry: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> count != 3'd0);

endmodule
