// ----------------------------------------------------------------------------
// kpb_detector.sv
// Pulse detector, running power sum against background
// ----------------------------------------------------------------------------

module kpb_detector (
  input  logic              clk,
  input  logic              rst_n,

  input  logic signed [9:0] stage_v,
  input  logic signed [9:0] stage_h,

  input  logic [7:0]        thresh,
  input  logic [19:0]       background,

  output logic              det_out
);

  // p reaches 2^19 when both samples are -512, so it is kept at 20 bits and
  // the sum of 16 at 24 bits to stay exact.
  logic [18:0] v_square;
  logic [18:0] h_square;
  logic [19:0] power;
  logic [19:0] power_history [16];
  logic [23:0] power_sum;
  logic [23:0] sum_first;
  logic [23:0] carry_first;
  logic [23:0] sum_second;
  logic [23:0] carry_second;
  logic [23:0] minus_oldest;
  logic [23:0] limit_low;
  logic [23:0] limit_high;
  logic [28:0] limit_upper;
  logic [28:0] limit_lower;
  logic [28:0] minus_sum;
  logic [28:0] compare_sum;
  logic [28:0] compare_carry;

  // Only the sign of this difference is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */

  // With a the low nine bits of x inverted by its sign s, |x| = a + s, so
  // x^2 = a^2 + s * (2a + 1) needs only a 9-bit unsigned square.
  function automatic logic [18:0] square(input logic signed [9:0] x);
    logic [8:0] a;
    a = x[8:0] ^ {9{x[9]}};
    return 19'(a * a) + (x[9] ? 19'({a, 1'b1}) : 19'd0);
  endfunction

  // ==========================================================================
  // Power
  // ==========================================================================
  // The squares are registered apart and added in the running-sum stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_square <= '0;
      h_square <= '0;
    end else begin
      v_square <= square(stage_v);
      h_square <= square(stage_h);
    end
  end

  assign power = 20'(v_square) + 20'(h_square);

  // ==========================================================================
  // Running sum of 16
  // ==========================================================================
  // The four terms are reduced to two rows by hand ahead of one adder.
  assign minus_oldest = ~24'(power_history[15]);
  assign sum_first    = power_sum ^ 24'(v_square) ^ 24'(h_square);
  assign carry_first  = {(power_sum[22:0] & 23'(v_square))
                       | (power_sum[22:0] & 23'(h_square))
                       | (23'(v_square) & 23'(h_square)), 1'b0};
  assign sum_second   = sum_first ^ carry_first ^ minus_oldest;
  assign carry_second = {(sum_first[22:0] & carry_first[22:0])
                       | (sum_first[22:0] & minus_oldest[22:0])
                       | (carry_first[22:0] & minus_oldest[22:0]), 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        power_history[i] <= '0;
      end
      power_sum <= '0;
    end else begin
      power_history[0] <= power;
      for (int i = 1; i < 16; i++) begin
        power_history[i] <= power_history[i-1];
      end
      power_sum <= sum_second + carry_second;
    end
  end

  // ==========================================================================
  // Threshold compare
  // ==========================================================================
  // THRESH * BG is registered as two 4-bit partial products. The compare
  // forms their sum minus S16 with one adder, and S16 exceeds the limit when
  // the result is negative.
  assign limit_upper   = {1'b0, limit_high, 4'd0};
  assign limit_lower   = 29'(limit_low);
  assign minus_sum     = ~29'(power_sum);
  assign compare_sum   = limit_upper ^ limit_lower ^ minus_sum;
  assign compare_carry = {(limit_upper[27:0] & limit_lower[27:0])
                        | (limit_upper[27:0] & minus_sum[27:0])
                        | (limit_lower[27:0] & minus_sum[27:0]), 1'b1};
  assign margin        = compare_sum + compare_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_low  <= '0;
      limit_high <= '0;
      det_out    <= 1'b0;
    end else begin
      limit_low  <= 24'(thresh[3:0]) * 24'(background);
      limit_high <= 24'(thresh[7:4]) * 24'(background);
      det_out    <= margin[28];
    end
  end

endmodule
