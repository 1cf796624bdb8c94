// ----------------------------------------------------------------------------
// kpb_beam.sv
// Beam partition of the kurtosis and blanking detector
// ----------------------------------------------------------------------------

module kpb_beam #(
  parameter int NUM_LAGS = 3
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

  // Scan chains are stitched after synthesis, so the test ports have no
  // function in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [7:0]  delay;
  logic [7:0]  pre;
  logic [7:0]  post;
  logic [7:0]  thresh;
  logic [3:0]  alpha;
  logic [15:0] seed;
  logic [11:0] blank_max;
  logic [7:0]  pause;
  logic [15:0] k_lo;
  logic [15:0] k_hi;
  logic [15:0] a_min;
  logic [8:0]  n_min;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay     <= '0;
      pre       <= '0;
      post      <= '0;
      thresh    <= '0;
      alpha     <= '0;
      seed      <= '0;
      blank_max <= '0;
      pause     <= '0;
      k_lo      <= '0;
      k_hi      <= '0;
      a_min     <= '0;
      n_min     <= '0;
    end else begin
      delay     <= cfg_delay;
      pre       <= cfg_pre;
      post      <= cfg_post;
      thresh    <= cfg_thresh;
      alpha     <= cfg_alpha;
      seed      <= cfg_seed;
      blank_max <= cfg_blank_max;
      pause     <= cfg_pause;
      k_lo      <= cfg_k_lo;
      k_hi      <= cfg_k_hi;
      a_min     <= cfg_a_min;
      n_min     <= cfg_n_min;
    end
  end

  // ==========================================================================
  // Kurtosis bounds of the closing window
  // ==========================================================================
  // The bounds are taken in the cycle of win_start, before the applied
  // configuration that arrives with it reaches the registers above. A window
  // is therefore tested with the bounds that were in effect while it ran.
  logic [15:0] test_k_lo;
  logic [15:0] test_k_hi;
  logic [15:0] test_a_min;
  logic [8:0]  test_n_min;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_k_lo  <= '0;
      test_k_hi  <= '0;
      test_a_min <= '0;
      test_n_min <= '0;
    end else if (win_start) begin
      test_k_lo  <= k_lo;
      test_k_hi  <= k_hi;
      test_a_min <= a_min;
      test_n_min <= n_min;
    end
  end

  // ==========================================================================
  // Start-up and configuration changes
  // ==========================================================================
  // The second active cycle after reset starts the refill of the delay line
  // with the loaded D. A new D is seen in the cycle after win_start, when it
  // has reached its register, and starts the refill at once. The guard queue
  // is cleared one cycle later from a registered copy, which keeps the
  // compare off the wide clear. The change that the reset copy would signal
  // in the first active cycles is ignored.
  logic [1:0] start_up;
  logic [7:0] delay_prev;
  logic       delay_change;
  logic       queue_clear;
  logic       first_active;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_up    <= '1;
      delay_prev  <= '0;
      queue_clear <= 1'b0;
    end else begin
      start_up    <= {start_up[0], 1'b0};
      delay_prev  <= delay;
      queue_clear <= delay_change;
    end
  end

  assign first_active = start_up[1];
  assign delay_change = (delay != delay_prev) && !first_active;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic signed [9:0] stage_v;
  logic signed [9:0] stage_h;
  logic              stage_valid;
  logic [15:0]       sample_index;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_v      <= '0;
      stage_h      <= '0;
      stage_valid  <= 1'b0;
      sample_index <= '0;
    end else begin
      stage_v      <= in_valid ? in_v : '0;
      stage_h      <= in_valid ? in_h : '0;
      stage_valid  <= in_valid;
      sample_index <= sample_index + 16'd1;
    end
  end

  // ==========================================================================
  // Detector and tracker
  // ==========================================================================
  logic [19:0] background;

  kpb_detector u_detector (
    .clk        (smp_clk),
    .rst_n      (rst_n),
    .stage_v    (stage_v),
    .stage_h    (stage_h),
    .thresh     (thresh),
    .background (background),
    .det_out    (det_out)
  );

  logic signed [9:0] read_v;
  logic signed [9:0] read_h;
  logic              read_valid;
  logic              read_gap;
  logic [15:0]       read_index;
  logic              line_busy;

  kpb_tracker u_tracker (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .read_v       (read_v),
    .read_h       (read_h),
    .out_valid    (out_valid),
    .out_blank    (out_blank),
    .alpha        (alpha),
    .seed         (seed),
    .background   (background)
  );

  // ==========================================================================
  // Delay line, guard and read side
  // ==========================================================================
  logic head_hit;
  logic guard_busy;
  logic out_gap;
  logic pause_event;
  logic blanked_event;
  logic side_busy;

  kpb_delay_line u_delay_line (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .stage_v      (stage_v),
    .stage_h      (stage_h),
    .stage_valid  (stage_valid),
    .sample_index (sample_index),
    .delay        (delay),
    .delay_change (delay_change),
    .refill_start (first_active),
    .read_v       (read_v),
    .read_h       (read_h),
    .read_valid   (read_valid),
    .read_gap     (read_gap),
    .read_index   (read_index),
    .line_busy    (line_busy)
  );

  kpb_guard u_guard (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .det_comb     (det_comb),
    .sample_index (sample_index),
    .read_index   (read_index),
    .delay        (delay),
    .pre          (pre),
    .post         (post),
    .clear        (queue_clear),
    .head_hit     (head_hit),
    .guard_busy   (guard_busy)
  );

  kpb_read_side u_read_side (
    .clk           (smp_clk),
    .rst_n         (rst_n),
    .read_v        (read_v),
    .read_h        (read_h),
    .read_valid    (read_valid),
    .read_gap      (read_gap),
    .head_hit      (head_hit),
    .blank_max     (blank_max),
    .pause         (pause),
    .out_v         (out_v),
    .out_h         (out_h),
    .out_valid     (out_valid),
    .out_blank     (out_blank),
    .out_gap       (out_gap),
    .pause_event   (pause_event),
    .blanked_event (blanked_event),
    .side_busy     (side_busy)
  );

  // ==========================================================================
  // Windows
  // ==========================================================================
  logic       busy_fall;
  logic       first;
  logic       closed;
  logic       closed_open;
  logic       closed_ok;
  logic [1:0] closed_tag;
  logic       frame_busy;

  kpb_window_frame u_window_frame (
    .clk         (smp_clk),
    .rst_n       (rst_n),
    .win_start   (win_start),
    .win_tag     (win_tag),
    .out_gap     (out_gap),
    .busy_fall   (busy_fall),
    .first       (first),
    .closed      (closed),
    .closed_open (closed_open),
    .closed_ok   (closed_ok),
    .closed_tag  (closed_tag),
    .frame_busy  (frame_busy)
  );

  logic [8:0]         n;
  logic [8:0]         n_valid;
  logic signed [17:0] v_s1;
  logic [26:0]        v_s2;
  logic signed [35:0] v_s3;
  logic [44:0]        v_s4;
  logic signed [17:0] h_s1;
  logic [26:0]        h_s2;
  logic signed [35:0] h_s3;
  logic [44:0]        h_s4;
  logic signed [27:0] corr [NUM_LAGS];
  logic               load;

  kpb_window_sums #(
    .NUM_LAGS (NUM_LAGS)
  ) u_window_sums (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .v         (out_v),
    .h         (out_h),
    .valid     (out_valid),
    .unblanked (out_valid && !out_blank),
    .first     (first),
    .n         (n),
    .n_valid   (n_valid),
    .v_s1      (v_s1),
    .v_s2      (v_s2),
    .v_s3      (v_s3),
    .v_s4      (v_s4),
    .h_s1      (h_s1),
    .h_s2      (h_s2),
    .h_s3      (h_s3),
    .h_s4      (h_s4),
    .corr      (corr),
    .load      (load)
  );

  // ==========================================================================
  // Records
  // ==========================================================================
  logic       released_event;
  logic [1:0] dropped_events;
  logic       store_busy;

  kpb_record_store #(
    .NUM_LAGS (NUM_LAGS)
  ) u_record_store (
    .clk            (smp_clk),
    .rst_n          (rst_n),
    .closed         (closed),
    .closed_open    (closed_open),
    .closed_ok      (closed_ok),
    .closed_tag     (closed_tag),
    .load           (load),
    .n              (n),
    .n_valid        (n_valid),
    .v_s1           (v_s1),
    .v_s2           (v_s2),
    .v_s3           (v_s3),
    .v_s4           (v_s4),
    .h_s1           (h_s1),
    .h_s2           (h_s2),
    .h_s3           (h_s3),
    .h_s4           (h_s4),
    .corr           (corr),
    .k_lo           (test_k_lo),
    .k_hi           (test_k_hi),
    .a_min          (test_a_min),
    .n_min          (test_n_min),
    .rec_valid      (rec_valid),
    .rec_tag        (rec_tag),
    .rec_index      (rec_index),
    .rec_data       (rec_data),
    .released_event (released_event),
    .dropped_events (dropped_events),
    .store_busy     (store_busy)
  );

  // ==========================================================================
  // Busy
  // ==========================================================================
  // A falling busy marks the window in progress as incomplete, because the
  // root clock gate may stop the partition from the next cycle on. A change
  // of D fails only the window that holds the refill. Busy resets high and
  // the refill holds it, so that every partition finishes its start-up in
  // the cycles right after reset, whatever its inputs.
  logic busy_next;

  assign busy_next = line_busy || guard_busy || side_busy || frame_busy || store_busy;
  assign busy_fall = busy && !busy_next;

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_next;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  kpb_beam_status u_status (
    .clk            (smp_clk),
    .rst_n          (rst_n),
    .pause_event    (pause_event),
    .blanked_event  (blanked_event),
    .released_event (released_event),
    .dropped_events (dropped_events),
    .sts_pauses     (sts_pauses),
    .sts_blanked    (sts_blanked),
    .sts_released   (sts_released),
    .sts_dropped    (sts_dropped)
  );

  assign scan_out = '0;

endmodule
