// Hash key schedule

module rsp_key_schedule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] hash_h,
  input  logic         result_valid,
  input  logic [127:0] result,
  output logic         step_valid,
  output logic         step_index,
  output logic [63:0]  step_digit,
  output logic [127:0] step_power,
  output logic [4:0]   key_power_we,
  output logic [127:0] key_power,
  output logic         key_sched_done,
  output logic         busy
);

  // Length block of 512 bits of ciphertext in field order
  localparam logic [127:0] LENGTH_BLOCK = 128'd1 << 118;

  localparam logic [1:0] PHASE_LOW = 2'd0;
  localparam logic [1:0] PHASE_HIGH = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;

  logic [2:0] product;
  logic [1:0] phase;
  logic       last_written;

  // Step through the five products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      product <= '0;
      phase <= PHASE_LOW;
    end else if (start) begin
      busy <= 1'b1;
      product <= '0;
      phase <= PHASE_LOW;
    end else if (busy) begin
      case (phase)
        PHASE_LOW: begin
          phase <= PHASE_HIGH;
        end
        PHASE_HIGH: begin
          phase <= PHASE_WAIT;
        end
        default: begin
          if (result_valid) begin
            phase <= PHASE_LOW;
            product <= product + 3'd1;
            busy <= product != 3'd4;
          end
        end
      endcase
    end
  end

  // Multiply H by the previous power
  // H^2 takes H itself, H^3 to H^5 take the held result, and L*H takes the length block.
  assign step_valid = busy && phase != PHASE_WAIT;
  assign step_index = phase == PHASE_HIGH;
  assign step_digit = step_index ? hash_h[127:64] : hash_h[63:0];

  always_comb begin
    case (product)
      3'd0: begin
        step_power = hash_h;
      end
      3'd4: begin
        step_power = LENGTH_BLOCK;
      end
      default: begin
        step_power = result;
      end
    endcase
  end

  // Write each power once it is reduced
  logic written;

  assign written = busy && phase == PHASE_WAIT && result_valid;
  assign key_power = result;

  always_comb begin
    key_power_we = '0;
    if (written) begin
      key_power_we[product] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
    end else begin
      last_written <= written && product == 3'd4;
    end
  end

  assign key_sched_done = last_written;

endmodule
