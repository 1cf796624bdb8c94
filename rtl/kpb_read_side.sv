// ----------------------------------------------------------------------------
// kpb_read_side.sv
// Read-side blanking, blank limit and pause
// ----------------------------------------------------------------------------

module kpb_read_side (
  input  logic              clk,
  input  logic              rst_n,

  input  logic signed [9:0] read_v,
  input  logic signed [9:0] read_h,
  input  logic              read_valid,
  input  logic              read_gap,
  input  logic              head_hit,

  input  logic [11:0]       blank_max,
  input  logic [7:0]        pause,

  output logic signed [9:0] out_v,
  output logic signed [9:0] out_h,
  output logic              out_valid,
  output logic              out_blank,
  output logic              out_gap,

  output logic              pause_event,
  output logic              blanked_event,
  output logic              side_busy
);

  logic [11:0] blank_left;
  logic [7:0]  pause_left;
  logic        pausing;
  logic        blank;
  logic        limit_hit;

  // ==========================================================================
  // Blank decision
  // ==========================================================================
  // blank_left counts down the blanked cycles that remain before a pause and
  // is reloaded by every cycle that is not blanked.
  assign pausing   = (pause_left != '0);
  assign blank     = head_hit && !read_gap && !pausing;
  assign limit_hit = blank && (blank_max != '0) && (blank_left == 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_left <= '0;
      pause_left <= '0;
    end else if (limit_hit) begin
      blank_left <= blank_max;
      pause_left <= pause;
    end else begin
      blank_left <= blank ? blank_left - 12'd1 : blank_max;
      if (pausing) begin
        pause_left <= pause_left - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_v         <= '0;
      out_h         <= '0;
      out_valid     <= 1'b0;
      out_blank     <= 1'b0;
      out_gap       <= 1'b0;
      pause_event   <= 1'b0;
      blanked_event <= 1'b0;
    end else begin
      out_v         <= (blank || read_gap) ? '0 : read_v;
      out_h         <= (blank || read_gap) ? '0 : read_h;
      out_valid     <= read_valid && !read_gap;
      out_blank     <= blank;
      out_gap       <= read_gap;
      pause_event   <= limit_hit;
      blanked_event <= blank && read_valid;
    end
  end

  // Pause under way
  assign side_busy = pausing;

endmodule
