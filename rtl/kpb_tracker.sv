// ----------------------------------------------------------------------------
// kpb_tracker.sv
// Background power tracker, exponential average
// ----------------------------------------------------------------------------

module kpb_tracker (
  input  logic              clk,
  input  logic              rst_n,

  input  logic signed [9:0] read_v,
  input  logic signed [9:0] read_h,
  input  logic              out_valid,
  input  logic              out_blank,

  input  logic [3:0]        alpha,
  input  logic [15:0]       seed,

  output logic [19:0]       background
);

  // ACC stays below 2^19 << ALPHA plus 2^ALPHA, so 32 bits hold it and
  // ACC >> ALPHA fits 20 bits. The background register is updated together
  // with ACC, which keeps the shift out of the accumulate path.
  logic [18:0] v_square;
  logic [18:0] h_square;
  logic [31:0] accumulator;
  logic [31:0] accumulator_next;
  logic [31:0] sum_first;
  logic [31:0] carry_first;
  logic [31:0] sum_second;
  logic [31:0] carry_second;
  logic [31:0] minus_background;
  logic [3:0]  shift;
  logic [15:0] loaded_seed;
  logic        seed_load;
  logic        reload;
  logic        take;
  logic [19:0] reload_base;
  logic [31:0] reload_value;

  // With a the low nine bits of x inverted by its sign s, |x| = a + s, so
  // x^2 = a^2 + s * (2a + 1) needs only a 9-bit unsigned square.
  function automatic logic [18:0] square(input logic signed [9:0] x);
    logic [8:0] a;
    a = x[8:0] ^ {9{x[9]}};
    return 19'(a * a) + (x[9] ? 19'({a, 1'b1}) : 19'd0);
  endfunction

  // ==========================================================================
  // Power of the read-side sample
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_square <= '0;
      h_square <= '0;
    end else begin
      v_square <= square(read_v);
      h_square <= square(read_h);
    end
  end

  // ==========================================================================
  // Seed and alpha changes
  // ==========================================================================
  // The average keeps the shift it was built with until the reload, in the
  // cycle after ALPHA changes, so that ACC and BG never mix two shifts. A
  // SEED that differs from the one loaded last is loaded in the same cycle,
  // shifted by the ALPHA then in force. The seed register leaves its reset
  // value at the first edge, which gives the start-up load at the second.
  assign seed_load = (seed != loaded_seed);
  assign reload    = (alpha != shift);

  // ==========================================================================
  // Average
  // ==========================================================================
  // ACC + v^2 + h^2 - BG is reduced to two rows by hand, so that the loop
  // holds a single carry-propagate adder. The seed load and the alpha reload
  // share one shifter.
  assign take             = out_valid && !out_blank;
  assign minus_background = ~32'(background);
  assign sum_first        = accumulator ^ 32'(v_square) ^ 32'(h_square);
  assign carry_first      = {(accumulator[30:0] & 31'(v_square))
                           | (accumulator[30:0] & 31'(h_square))
                           | (31'(v_square) & 31'(h_square)), 1'b0};
  assign sum_second       = sum_first ^ carry_first ^ minus_background;
  assign carry_second     = {(sum_first[30:0] & carry_first[30:0])
                           | (sum_first[30:0] & minus_background[30:0])
                           | (carry_first[30:0] & minus_background[30:0]), 1'b1};
  assign accumulator_next = sum_second + carry_second;
  assign reload_base      = seed_load ? 20'(seed) : background;
  assign reload_value     = 32'(reload_base) << alpha;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      background  <= '0;
      shift       <= '0;
      loaded_seed <= '0;
    end else if (seed_load || reload) begin
      accumulator <= reload_value;
      background  <= reload_base;
      shift       <= alpha;
      loaded_seed <= seed;
    end else if (take) begin
      accumulator <= accumulator_next;
      background  <= 20'(accumulator_next >> shift);
    end
  end

endmodule
