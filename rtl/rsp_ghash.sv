// Response GHASH

module rsp_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   write_id,
  output logic [4:0]   read_id,
  output logic         read_index,
  input  logic [63:0]  read_digit,
  output logic         consume,
  input  logic [127:0] hash_h,
  input  logic [127:0] hash_h2,
  input  logic [127:0] hash_h3,
  input  logic [127:0] hash_h4,
  input  logic [127:0] hash_h5,
  input  logic [127:0] hash_lh,
  input  logic         key_sched_start,
  output logic [4:0]   key_power_we,
  output logic [127:0] key_power,
  output logic         key_sched_done,
  output logic         check_valid,
  output logic [95:0]  check_tag,
  output logic         busy,
  output logic         key_busy
);

  // Key schedule
  logic         key_step_valid;
  logic         key_step_index;
  logic [63:0]  key_step_digit;
  logic [127:0] key_step_power;
  logic         key_result_valid;
  logic         result_valid;
  logic [127:0] result;

  rsp_key_schedule u_key_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (key_sched_start),
    .hash_h         (hash_h),
    .result_valid   (key_result_valid),
    .result         (result),
    .step_valid     (key_step_valid),
    .step_index     (key_step_index),
    .step_digit     (key_step_digit),
    .step_power     (key_step_power),
    .key_power_we   (key_power_we),
    .key_power      (key_power),
    .key_sched_done (key_sched_done),
    .busy           (key_busy)
  );

  // Walk the buffered flits
  // Identifiers run over the kept data flits, four to a response, so bits 1:0 give the block.
  logic flit_ready;
  logic response_step;

  assign flit_ready = write_id != read_id;
  assign response_step = flit_ready && !key_step_valid;
  assign consume = response_step && read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_id <= '0;
      read_index <= 1'b0;
    end else if (response_step) begin
      read_index <= !read_index;
      if (read_index) begin
        read_id <= read_id + 5'd1;
      end
    end
  end

  // Pick the power of each block
  logic [127:0] block_power;

  always_comb begin
    case (read_id[1:0])
      2'd0: begin
        block_power = hash_h5;
      end
      2'd1: begin
        block_power = hash_h4;
      end
      2'd2: begin
        block_power = hash_h3;
      end
      default: begin
        block_power = hash_h2;
      end
    endcase
  end

  // Register the step
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic         step_index;
  logic         step_key;
  logic [63:0]  step_digit;
  logic [127:0] step_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_index <= 1'b0;
      step_key <= 1'b0;
    end else if (key_step_valid) begin
      step_valid <= 1'b1;
      step_first <= !key_step_index;
      step_last <= key_step_index;
      step_index <= key_step_index;
      step_key <= 1'b1;
    end else begin
      step_valid <= response_step;
      step_first <= read_id[1:0] == 2'd0 && !read_index;
      step_last <= read_id[1:0] == 2'd3 && read_index;
      step_index <= read_index;
      step_key <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (key_step_valid) begin
      step_digit <= key_step_digit;
      step_power <= key_step_power;
    end else if (response_step) begin
      step_digit <= read_digit;
      step_power <= block_power;
    end
  end

  // Multiplier
  gf128_mul #(
    .DIGIT_BITS (64)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_index   (step_index),
    .step_digit   (step_digit),
    .step_power   (step_power),
    .result_valid (result_valid),
    .result       (result)
  );

  // Follow each sum to its result
  logic [1:0] key_pending;
  logic [1:0] sum_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending <= '0;
      sum_pending <= '0;
    end else begin
      key_pending <= {key_pending[0], step_valid && step_last && step_key};
      sum_pending <= {sum_pending[0], step_valid && step_last};
    end
  end

  assign key_result_valid = result_valid && key_pending[1];

  // Add L*H and return to port order
  logic [127:0] field_sum;

  assign field_sum = result ^ hash_lh;
  assign check_valid = result_valid && !key_pending[1];

  always_comb begin
    for (int position = 0; position < 96; position++) begin
      check_tag[95 - position] = field_sum[position];
    end
  end

  assign busy = flit_ready || step_valid || sum_pending != 2'b00;

  result_in_step: assert property (@(posedge clk) disable iff (!rst_n) result_valid == sum_pending[1]);

endmodule
