// ----------------------------------------------------------------------------
// kpb_beam_model.sv
// Behavioural beam partition for the top smoke test
// ----------------------------------------------------------------------------
module kpb_beam #(
  parameter int NUM_LAGS = 5
) (
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic [9:0]  in_v,
  input  logic [9:0]  in_h,
  input  logic        in_valid,
  output logic        det_out,
  input  logic        det_comb,
  output logic [9:0]  out_v,
  output logic [9:0]  out_h,
  output logic        out_valid,
  output logic        out_blank,
  output logic        rec_valid,
  output logic [1:0]  rec_tag,
  output logic [3:0]  rec_index,
  output logic [63:0] rec_data,
  input  logic        win_start,
  input  logic [1:0]  win_tag,
  input  logic [7:0]  cfg_delay,
  input  logic [7:0]  cfg_pre,
  input  logic [7:0]  cfg_post,
  input  logic [7:0]  cfg_thresh,
  input  logic [3:0]  cfg_alpha,
  input  logic [15:0] cfg_seed,
  input  logic [11:0] cfg_blank_max,
  input  logic [7:0]  cfg_pause,
  input  logic [15:0] cfg_k_lo,
  input  logic [15:0] cfg_k_hi,
  input  logic [15:0] cfg_a_min,
  input  logic [8:0]  cfg_n_min,
  output logic        busy,
  output logic [15:0] sts_pauses,
  output logic [23:0] sts_blanked,
  output logic [15:0] sts_released,
  output logic [15:0] sts_dropped,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Record of window w is sent in window w + 2, from cycle 20, one word every
  // two cycles. Word i holds (beam << 40) + (i + 1) * 0x1_0000_0001, where
  // beam is the last valid V sample. Integration i sends no record for slot
  // 5 + 2i, so that a slot of a reused bank must be cleared to read 0.

  logic [9:0]  beam_id;
  logic [31:0] window_count;
  logic [8:0]  phase;
  logic        sending;
  logic [31:0] send_window;

  assign scan_out  = scan_in;
  assign busy      = 1'b1;
  assign sts_pauses  = 16'h0101;
  assign sts_blanked = 24'h020202;
  assign sts_dropped = 16'h0303;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_v     <= '0;
      out_h     <= '0;
      out_valid <= 1'b0;
      out_blank <= 1'b0;
      det_out   <= 1'b0;
      beam_id   <= '0;
    end else begin
      out_v     <= in_valid ? in_v : 10'd0;
      out_h     <= in_valid ? in_h : 10'd0;
      out_valid <= in_valid;
      out_blank <= det_comb;
      det_out   <= in_valid && in_h[9];
      if (in_valid) begin
        beam_id <= in_v;
      end
    end
  end

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 32'hFFFF_FFFF;
      phase        <= 9'd0;
      rec_valid    <= 1'b0;
      rec_tag      <= 2'd0;
      rec_index    <= 4'd0;
      rec_data     <= 64'd0;
      sts_released <= 16'd0;
      sending      <= 1'b0;
      send_window  <= 32'd0;
    end else begin
      rec_valid <= 1'b0;
      if (win_start) begin
        window_count <= window_count + 1;
        phase <= 9'd0;
        if (window_count + 1 >= 2) begin
          send_window <= window_count - 1;
          sending     <= (((window_count - 1) / 8) % 16) != ((5 + 2 * ((window_count - 1) / 128)) % 16);
        end
      end else begin
        phase <= phase + 9'd1;
      end
      if (sending && !win_start && phase >= 9'd20 && phase < 9'd52 && phase[0] == 1'b0) begin
        rec_valid <= 1'b1;
        rec_tag   <= send_window[1:0];
        rec_index <= 4'((phase - 9'd20) >> 1);
        rec_data  <= (64'(beam_id) << 40) + 64'(((phase - 9'd20) >> 1) + 1) * 64'h1_0000_0001;
        if (phase == 9'd50) begin
          sts_released <= sts_released + 16'd1;
        end
      end
    end
  end

endmodule
