// Averaging tree of the eight microphone errors and the residuals.
module aec_errsum
  import aec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lane errors
  input  logic [LANES-1:0]        err_valid,
  input  logic [LANES-1:0][127:0] err_data,

  // Averaged error to the shared partition
  output logic                    avg_valid,
  output logic [63:0]             avg_data,

  // Residuals to the egress, held until the next bin's errors arrive
  output logic                    residual_valid,
  output logic [MICS-1:0][31:0]   residual_data
);

  // ERROR REGISTERS
  logic                          error_valid;
  logic [MICS-1:0][31:0]         error_i;
  logic [MICS-1:0][31:0]         error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid[0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_error
    always_ff @(posedge clk) begin
      if (err_valid[lane]) begin
        error_i[2 * lane] <= err_data[lane][31:0];
        error_q[2 * lane] <= err_data[lane][63:32];
        error_i[2 * lane + 1] <= err_data[lane][95:64];
        error_q[2 * lane + 1] <= err_data[lane][127:96];
      end
    end
  end

  // Assertions wait until the reset has been held for 8 cycles, since before that a netlist
  // started from random state has random control. The count only serves them, so synthesis
  // removes it with them.
  logic [3:0] reset_count = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_count <= '0;
    end else if (!reset_count[3]) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_count[3]) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((err_valid == '0) || (err_valid == '1))
        else $error("lane errors out of step: %b", err_valid);
    end
  end

  // TREE
  // The first cycle reduces the eight errors to a sum word and a carry word in carry-save form, and
  // the second cycle adds the two words. The 35-bit sum never wraps, so it is exact modulo 2^35, and
  // the average keeps its bits 34 to 3 (E_avg = sum / 8).
  localparam int SUM_BITS = 35;

  typedef logic [SUM_BITS-1:0] sum_t;

  function automatic sum_t widen(input logic [31:0] value);
    return sum_t'($signed(value));
  endfunction

  function automatic sum_t full_add_sum(input sum_t a, input sum_t b, input sum_t c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_t full_add_carry(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  typedef struct packed {
    sum_t carry;
    sum_t sum;
  } partial_t;

  function automatic partial_t compress(input logic [MICS-1:0][31:0] error);
    sum_t level1_sum [2];
    sum_t level1_carry [2];
    sum_t level2_sum [2];
    sum_t level2_carry [2];
    sum_t level3_sum;
    sum_t level3_carry;
    partial_t result;
    level1_sum[0] = full_add_sum(widen(error[0]), widen(error[1]), widen(error[2]));
    level1_carry[0] = full_add_carry(widen(error[0]), widen(error[1]), widen(error[2]));
    level1_sum[1] = full_add_sum(widen(error[3]), widen(error[4]), widen(error[5]));
    level1_carry[1] = full_add_carry(widen(error[3]), widen(error[4]), widen(error[5]));

    level2_sum[0] = full_add_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = full_add_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1] = full_add_sum(level1_carry[1], widen(error[6]), widen(error[7]));
    level2_carry[1] = full_add_carry(level1_carry[1], widen(error[6]), widen(error[7]));

    level3_sum = full_add_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry = full_add_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

    result.carry = full_add_carry(level3_sum, level3_carry, level2_carry[1]);
    result.sum = full_add_sum(level3_sum, level3_carry, level2_carry[1]);
    return result;
  endfunction

  logic     partial_valid;
  partial_t partial_i;
  partial_t partial_q;
  sum_t     total_i;
  sum_t     total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      partial_i <= compress(error_i);
      partial_q <= compress(error_q);
    end
  end

  assign total_i = partial_i.sum + partial_i.carry;
  assign total_q = partial_q.sum + partial_q.carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avg_valid <= 1'b0;
    end else begin
      avg_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      avg_data <= {total_q[SUM_BITS-1:3], total_i[SUM_BITS-1:3]};
    end
  end

  // RESIDUALS
  // R = sat16(E >>> 8) straight from the error registers, which hold for a whole bin period.
  function automatic logic [15:0] saturate_residual(input logic [31:0] error);
    logic [23:0] shifted;
    shifted = error[31:8];
    if (!shifted[23] && (shifted[22:15] != 8'h00)) begin
      return 16'h7fff;
    end
    if (shifted[23] && (shifted[22:15] != 8'hff)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign residual_valid = error_valid;

  for (genvar mic = 0; mic < MICS; mic++) begin : g_residual
    assign residual_data[mic] = {saturate_residual(error_q[mic]), saturate_residual(error_i[mic])};
  end

endmodule
