// ----------------------------------------------------------------------------
// kpb_delay_line.sv
// Sample delay line on the two-port SRAM
// ----------------------------------------------------------------------------

module kpb_delay_line (
  input  logic              clk,
  input  logic              rst_n,

  input  logic signed [9:0] stage_v,
  input  logic signed [9:0] stage_h,
  input  logic              stage_valid,
  input  logic [15:0]       sample_index,

  input  logic [7:0]        delay,
  input  logic              delay_change,
  input  logic              refill_start,

  output logic signed [9:0] read_v,
  output logic signed [9:0] read_h,
  output logic              read_valid,
  output logic              read_gap,
  output logic [15:0]       read_index,

  output logic              line_busy
);

  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [7:0]  refill_left;
  logic [7:0]  valid_left;

  // ==========================================================================
  // Addresses
  // ==========================================================================
  // The word of the input stage in cycle t is written at address t. The read
  // register must hold it in cycle t + D, and the macro adds one cycle, so
  // the address leaves its register two cycles ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_index   <= '0;
    end else begin
      read_address <= sample_index[7:0] + 8'd3 - delay;
      read_index   <= sample_index + 16'd1 - 16'(delay);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  kpb_sram_2p_256x32 u_sram (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (sample_index[7:0]),
    .write_data    ({11'd0, stage_valid, stage_h, stage_v}),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Read register
  // ==========================================================================
  // Only bits 20 to 0 of the word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  assign read_v     = read_word[9:0];
  assign read_h     = read_word[19:10];
  assign read_valid = read_word[20];

  // ==========================================================================
  // Refill after reset and delay change
  // ==========================================================================
  // The read register is masked in the cycle of a delay change, or in the
  // first cycle after reset, and for D - 1 cycles after it. The count resets
  // to all ones to mask the cycles before the first load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_left <= '1;
    end else if (delay_change || refill_start) begin
      refill_left <= delay - 8'd1;
    end else if (refill_left != '0) begin
      refill_left <= refill_left - 8'd1;
    end
  end

  assign read_gap = delay_change || (refill_left != '0);

  // ==========================================================================
  // Busy
  // ==========================================================================
  // A valid sample in the last 256 cycles, or a refill under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_left <= '0;
    end else if (stage_valid) begin
      valid_left <= '1;
    end else if (valid_left != '0) begin
      valid_left <= valid_left - 8'd1;
    end
  end

  assign line_busy = stage_valid || (valid_left != '0) || read_gap;

endmodule
