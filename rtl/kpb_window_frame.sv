// ----------------------------------------------------------------------------
// kpb_window_frame.sv
// Window framing, tag and completeness
// ----------------------------------------------------------------------------

module kpb_window_frame (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       win_start,
  input  logic [1:0] win_tag,
  input  logic       out_gap,
  input  logic       busy_fall,

  output logic       first,
  output logic       closed,
  output logic       closed_open,
  output logic       closed_ok,
  output logic [1:0] closed_tag,
  output logic       frame_busy
);

  logic       start_q;
  logic [1:0] start_tag;
  logic       window_open;
  logic       window_ok;
  logic [1:0] window_tag;

  // ==========================================================================
  // Window start
  // ==========================================================================
  // A start seen at the port in cycle c makes the out register sample of
  // cycle c + 2 the first of the window. A start still in flight when busy
  // falls is dropped, because the root clock gate can stop the partition
  // with the pulse held, and it would then open a window at wake-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q   <= 1'b0;
      start_tag <= '0;
      first     <= 1'b0;
    end else begin
      start_q <= win_start && !busy_fall;
      if (win_start) begin
        start_tag <= win_tag;
      end
      first <= start_q && !busy_fall;
    end
  end

  // ==========================================================================
  // Window in progress
  // ==========================================================================
  // A window that holds a refill sample, or that was open when busy fell,
  // closes incomplete. The first start after reset closes no window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_ok   <= 1'b0;
      window_tag  <= '0;
      closed      <= 1'b0;
      closed_open <= 1'b0;
      closed_ok   <= 1'b0;
      closed_tag  <= '0;
    end else begin
      closed <= first;
      if (first) begin
        closed_open <= window_open;
        closed_ok   <= window_ok && !busy_fall;
        closed_tag  <= window_tag;
        window_open <= 1'b1;
        window_ok   <= !out_gap && !busy_fall;
        window_tag  <= start_tag;
      end else if (out_gap || busy_fall) begin
        window_ok <= 1'b0;
      end
    end
  end

  assign frame_busy = (first && window_ok) || (closed && closed_ok);

endmodule
