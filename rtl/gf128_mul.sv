// GF(2^128) digit-serial multiplier

module gf128_mul #(
  parameter int DIGIT_BITS = 64
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  step_valid,
  input  logic                                  step_first,
  input  logic                                  step_last,
  input  logic [$clog2(128 / DIGIT_BITS) - 1:0] step_index,
  input  logic [DIGIT_BITS - 1:0]               step_digit,
  input  logic [127:0]                          step_power,
  output logic                                  result_valid,
  output logic [127:0]                          result
);

  localparam int POSITIONS = 128 / DIGIT_BITS;
  localparam int LEVELS = $clog2(DIGIT_BITS);
  localparam int PRODUCT_BITS = DIGIT_BITS + 127;

  // Multiply digit by power
  logic [PRODUCT_BITS - 1:0] node [DIGIT_BITS];
  logic [PRODUCT_BITS - 1:0] product;

  always_comb begin
    for (int term = 0; term < DIGIT_BITS; term++) begin
      node[term] = {{(DIGIT_BITS - 1){1'b0}}, step_power & {128{step_digit[term]}}};
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int pair = 0; pair < (DIGIT_BITS >> level); pair++) begin
        node[pair] = node[2 * pair] ^ (node[2 * pair + 1] << (1 << (level - 1)));
      end
    end
    product = node[0];
  end

  // Accumulate by digit position
  // A position that the current sum has not stepped yet is marked dead instead of cleared.
  // This keeps the clear off the product path and clocks only the stepped position.
  logic [PRODUCT_BITS - 1:0] partial_sum [POSITIONS];
  logic [POSITIONS - 1:0]    partial_live;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic selected;
    logic keep;

    assign selected = step_valid && (step_index == position);
    assign keep = partial_live[position] && !step_first;

    always_ff @(posedge clk) begin
      if (selected) begin
        partial_sum[position] <= (partial_sum[position] & {PRODUCT_BITS{keep}}) ^ product;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partial_live[position] <= 1'b0;
      end else if (selected) begin
        partial_live[position] <= 1'b1;
      end else if (step_valid && step_first) begin
        partial_live[position] <= 1'b0;
      end
    end
  end

  // Start the reduction
  logic reduce_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      reduce_pending <= step_valid && step_last;
      result_valid <= reduce_pending;
    end
  end

  // Join partial sums
  logic [254:0] full_sum;

  always_comb begin
    full_sum = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      full_sum[position * DIGIT_BITS +: PRODUCT_BITS] ^= partial_sum[position] & {PRODUCT_BITS{partial_live[position]}};
    end
  end

  // Fold bits 254:128
  logic [126:0] high_part;
  logic [133:0] first_fold;

  assign high_part = full_sum[254:128];
  assign first_fold = {6'b0, full_sum[127:0]} ^ {high_part, 7'b0} ^ {5'b0, high_part, 2'b0} ^ {6'b0, high_part, 1'b0} ^ {7'b0, high_part};

  // Fold bits 133:128
  logic [5:0]   carry_part;
  logic [127:0] second_fold;

  assign carry_part = first_fold[133:128];
  assign second_fold = first_fold[127:0] ^ {115'b0, carry_part, 7'b0} ^ {120'b0, carry_part, 2'b0} ^ {121'b0, carry_part, 1'b0} ^ {122'b0, carry_part};

  // Load the result
  always_ff @(posedge clk) begin
    if (reduce_pending) begin
      result <= second_fold;
    end
  end

endmodule
