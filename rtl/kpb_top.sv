// ----------------------------------------------------------------------------
// kpb_top.sv
// Four-beam kurtosis and pulse-blanking detector
// ----------------------------------------------------------------------------
module kpb_top (
  // West
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [9:0]  adc0_v,
  input  logic [9:0]  adc0_h,
  input  logic        adc0_valid,
  input  logic [9:0]  adc1_v,
  input  logic [9:0]  adc1_h,
  input  logic        adc1_valid,
  input  logic [9:0]  adc2_v,
  input  logic [9:0]  adc2_h,
  input  logic        adc2_valid,
  input  logic [9:0]  adc3_v,
  input  logic [9:0]  adc3_h,
  input  logic        adc3_valid,
  // East
  output logic [9:0]  out0_v,
  output logic [9:0]  out0_h,
  output logic        out0_valid,
  output logic        out0_blank,
  output logic [9:0]  out1_v,
  output logic [9:0]  out1_h,
  output logic        out1_valid,
  output logic        out1_blank,
  output logic [9:0]  out2_v,
  output logic [9:0]  out2_h,
  output logic        out2_valid,
  output logic        out2_blank,
  output logic [9:0]  out3_v,
  output logic [9:0]  out3_h,
  output logic        out3_valid,
  output logic        out3_blank,
  // North
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts are taken as single transfers and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        int_strobe,
  output logic        irq,
  // South
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 8 to 10 of the top are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // Sample reset copies: beams 0 to 3, engines 0 to 3, east spine, combiner.
  // Only the beam copies are also taken ahead of the test bypass.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] smp_release_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] smp_rst_copy_n;
  logic [3:0] beam_rst_n;
  logic [3:0] engine_rst_n;
  logic       east_rst_n;
  logic       combiner_rst_n;
  logic       smp_far_copy_n;

  logic hrst_release_n;
  logic hrst_sync_n;
  logic hrst_far_copy_n;
  logic far_hrst_n;
  logic far_smp_rst_n;

  // West input and east output registers
  logic [3:0][9:0] adc_v;
  logic [3:0][9:0] adc_h;
  logic [3:0]      adc_valid;
  logic [3:0][9:0] in_v;
  logic [3:0][9:0] in_h;
  // Each bit is cleared by its own beam's reset copy
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0]      in_valid;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][9:0] beam_out_v;
  logic [3:0][9:0] beam_out_h;
  logic [3:0]      beam_out_valid;
  logic [3:0]      beam_out_blank;
  logic [3:0][9:0] east_v;
  logic [3:0][9:0] east_h;
  logic [3:0]      east_valid;
  logic [3:0]      east_blank;

  // Partition signals
  logic [3:0]       beam_clk;
  logic [3:0]       beam_edge;
  logic [3:0]       det_out;
  logic             det_comb;
  logic [3:0]       busy;
  logic [3:0]       rec_valid;
  logic [3:0][1:0]  rec_tag;
  logic [3:0][3:0]  rec_index;
  logic [3:0][63:0] rec_data;
  logic [3:0][15:0] sts_pauses;
  logic [3:0][23:0] sts_blanked;
  logic [3:0][15:0] sts_released;
  logic [3:0][15:0] sts_dropped;

  // Time base
  logic            win_start_next;
  logic            win_start;
  logic [1:0]      win_tag;
  logic [3:0]      tag_bank;
  logic [3:0][3:0] tag_slot;
  logic            readout_bank;
  logic            readout_bank_sync;

  // Applied configuration
  logic [7:0]  cfg_delay;
  logic [7:0]  cfg_pre;
  logic [7:0]  cfg_post;
  logic [7:0]  cfg_thresh;
  logic [3:0]  cfg_alpha;
  logic [15:0] cfg_seed;
  logic [11:0] cfg_blank_max;
  logic [7:0]  cfg_pause;
  logic [15:0] cfg_k_lo;
  logic [15:0] cfg_k_hi;
  logic [15:0] cfg_a_min;
  logic [8:0]  cfg_n_min;
  logic [7:0]  slot_windows;
  logic [6:0]  combine;
  logic        cfg_update;

  // Bank reads
  logic [3:0]       host_valid;
  logic             host_bank;
  logic [7:0]       host_word;
  logic [3:0]       host_ready;
  logic [3:0]       host_data_valid;
  logic [3:0][63:0] host_data;

  // Fabric side
  logic        regs_clk;
  logic        regs_enable;
  logic        swap_event;
  logic        cfg_write;
  logic [3:0]  cfg_write_index;
  logic        cfg_legal;
  logic [3:0]  cfg_read_index;
  logic [31:0] cfg_read_data;
  logic        apply_start;
  logic        apply_idle;
  logic        apply_done;
  logic        snapshot_start;
  logic        snapshot_idle;
  logic        snapshot_capture;
  logic        snapshot_done;
  logic [3:0]  counter_index;
  logic [31:0] counter_data;
  logic [1:0]  lookup_beam;
  logic [7:0]  lookup_word;
  logic        lookup_half;
  logic        lookup_hit;
  logic [31:0] lookup_data;
  logic        fetch_start;
  logic [1:0]  fetch_beam;
  logic [7:0]  fetch_word;
  logic        fetch_half;
  logic        fetch_idle;
  logic        fetch_done;
  logic [31:0] fetch_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sample reset fans out across the whole die, so each load region
  // gets a release flop of its own, placed beside its loads. Every copy and
  // the far copy leave reset at the same edge.
  kpb_reset_sync #(
    .COPIES (10)
  ) u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .test_mode  (test_mode),
    .release_n  (smp_release_n),
    .rst_sync_n (smp_rst_copy_n),
    .far_copy_n (smp_far_copy_n)
  );

  assign beam_rst_n     = smp_rst_copy_n[3:0];
  assign engine_rst_n   = smp_rst_copy_n[7:4];
  assign east_rst_n     = smp_rst_copy_n[8];
  assign combiner_rst_n = smp_rst_copy_n[9];

  kpb_reset_sync u_hclk_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .release_n  (hrst_release_n),
    .rst_sync_n (hrst_sync_n),
    .far_copy_n (hrst_far_copy_n)
  );

  // Far copies, released and asserted through two flops
  kpb_sync #(
    .RESET_VALUE (1'b0)
  ) u_far_hrst_sync (
    .clk   (smp_clk),
    .rst_n (east_rst_n),
    .d     (hrst_far_copy_n),
    .q     (far_hrst_n)
  );

  // Resets to asserted, so that no crossing starts from the fabric side
  // until the copy has passed both flops after a fabric reset.
  kpb_sync #(
    .RESET_VALUE (1'b0)
  ) u_far_smp_sync (
    .clk   (hclk),
    .rst_n (hrst_sync_n),
    .d     (smp_far_copy_n),
    .q     (far_smp_rst_n)
  );

  // ==========================================================================
  // West input registers
  // ==========================================================================

  assign adc_v     = {adc3_v, adc2_v, adc1_v, adc0_v};
  assign adc_h     = {adc3_h, adc2_h, adc1_h, adc0_h};
  assign adc_valid = {adc3_valid, adc2_valid, adc1_valid, adc0_valid};

  for (genvar beam = 0; beam < 4; beam++) begin : g_in_valid
    always_ff @(posedge smp_clk or negedge beam_rst_n[beam]) begin
      if (!beam_rst_n[beam]) begin
        in_valid[beam] <= 1'b0;
      end else begin
        in_valid[beam] <= adc_valid[beam];
      end
    end
  end

  // V and H hold while invalid to save power in standby
  always_ff @(posedge smp_clk) begin
    for (int beam = 0; beam < 4; beam++) begin
      if (adc_valid[beam]) begin
        in_v[beam] <= adc_v[beam];
        in_h[beam] <= adc_h[beam];
      end
    end
  end

  // ==========================================================================
  // Combiner and root clock gates
  // ==========================================================================

  kpb_combiner u_combiner (
    .clk       (smp_clk),
    .rst_n     (combiner_rst_n),
    .det_out   (det_out),
    .beams     (combine[3:0]),
    .min_count (combine[6:4]),
    .det_comb  (det_comb)
  );

  kpb_gate_control u_gate_control (
    .clk        (smp_clk),
    .rst_n      (combiner_rst_n),
    .beam_rst_n (beam_rst_n),
    .sync_n     (smp_release_n[3:0]),
    .test_mode  (test_mode),
    .busy       (busy),
    .in_valid   (in_valid),
    .det_comb   (det_comb),
    .cfg_update (cfg_update),
    .beam_clk   (beam_clk),
    .beam_edge  (beam_edge)
  );

  // ==========================================================================
  // Beam partitions
  // ==========================================================================

  kpb_beam u_beam0 (
    .smp_clk       (beam_clk[0]),
    .rst_n         (beam_rst_n[0]),
    .in_v          (in_v[0]),
    .in_h          (in_h[0]),
    .in_valid      (in_valid[0]),
    .det_out       (det_out[0]),
    .det_comb      (det_comb),
    .out_v         (beam_out_v[0]),
    .out_h         (beam_out_h[0]),
    .out_valid     (beam_out_valid[0]),
    .out_blank     (beam_out_blank[0]),
    .rec_valid     (rec_valid[0]),
    .rec_tag       (rec_tag[0]),
    .rec_index     (rec_index[0]),
    .rec_data      (rec_data[0]),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .cfg_delay     (cfg_delay),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_thresh    (cfg_thresh),
    .cfg_alpha     (cfg_alpha),
    .cfg_seed      (cfg_seed),
    .cfg_blank_max (cfg_blank_max),
    .cfg_pause     (cfg_pause),
    .cfg_k_lo      (cfg_k_lo),
    .cfg_k_hi      (cfg_k_hi),
    .cfg_a_min     (cfg_a_min),
    .cfg_n_min     (cfg_n_min),
    .busy          (busy[0]),
    .sts_pauses    (sts_pauses[0]),
    .sts_blanked   (sts_blanked[0]),
    .sts_released  (sts_released[0]),
    .sts_dropped   (sts_dropped[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  kpb_beam u_beam1 (
    .smp_clk       (beam_clk[1]),
    .rst_n         (beam_rst_n[1]),
    .in_v          (in_v[1]),
    .in_h          (in_h[1]),
    .in_valid      (in_valid[1]),
    .det_out       (det_out[1]),
    .det_comb      (det_comb),
    .out_v         (beam_out_v[1]),
    .out_h         (beam_out_h[1]),
    .out_valid     (beam_out_valid[1]),
    .out_blank     (beam_out_blank[1]),
    .rec_valid     (rec_valid[1]),
    .rec_tag       (rec_tag[1]),
    .rec_index     (rec_index[1]),
    .rec_data      (rec_data[1]),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .cfg_delay     (cfg_delay),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_thresh    (cfg_thresh),
    .cfg_alpha     (cfg_alpha),
    .cfg_seed      (cfg_seed),
    .cfg_blank_max (cfg_blank_max),
    .cfg_pause     (cfg_pause),
    .cfg_k_lo      (cfg_k_lo),
    .cfg_k_hi      (cfg_k_hi),
    .cfg_a_min     (cfg_a_min),
    .cfg_n_min     (cfg_n_min),
    .busy          (busy[1]),
    .sts_pauses    (sts_pauses[1]),
    .sts_blanked   (sts_blanked[1]),
    .sts_released  (sts_released[1]),
    .sts_dropped   (sts_dropped[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  kpb_beam u_beam2 (
    .smp_clk       (beam_clk[2]),
    .rst_n         (beam_rst_n[2]),
    .in_v          (in_v[2]),
    .in_h          (in_h[2]),
    .in_valid      (in_valid[2]),
    .det_out       (det_out[2]),
    .det_comb      (det_comb),
    .out_v         (beam_out_v[2]),
    .out_h         (beam_out_h[2]),
    .out_valid     (beam_out_valid[2]),
    .out_blank     (beam_out_blank[2]),
    .rec_valid     (rec_valid[2]),
    .rec_tag       (rec_tag[2]),
    .rec_index     (rec_index[2]),
    .rec_data      (rec_data[2]),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .cfg_delay     (cfg_delay),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_thresh    (cfg_thresh),
    .cfg_alpha     (cfg_alpha),
    .cfg_seed      (cfg_seed),
    .cfg_blank_max (cfg_blank_max),
    .cfg_pause     (cfg_pause),
    .cfg_k_lo      (cfg_k_lo),
    .cfg_k_hi      (cfg_k_hi),
    .cfg_a_min     (cfg_a_min),
    .cfg_n_min     (cfg_n_min),
    .busy          (busy[2]),
    .sts_pauses    (sts_pauses[2]),
    .sts_blanked   (sts_blanked[2]),
    .sts_released  (sts_released[2]),
    .sts_dropped   (sts_dropped[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  kpb_beam u_beam3 (
    .smp_clk       (beam_clk[3]),
    .rst_n         (beam_rst_n[3]),
    .in_v          (in_v[3]),
    .in_h          (in_h[3]),
    .in_valid      (in_valid[3]),
    .det_out       (det_out[3]),
    .det_comb      (det_comb),
    .out_v         (beam_out_v[3]),
    .out_h         (beam_out_h[3]),
    .out_valid     (beam_out_valid[3]),
    .out_blank     (beam_out_blank[3]),
    .rec_valid     (rec_valid[3]),
    .rec_tag       (rec_tag[3]),
    .rec_index     (rec_index[3]),
    .rec_data      (rec_data[3]),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .cfg_delay     (cfg_delay),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_thresh    (cfg_thresh),
    .cfg_alpha     (cfg_alpha),
    .cfg_seed      (cfg_seed),
    .cfg_blank_max (cfg_blank_max),
    .cfg_pause     (cfg_pause),
    .cfg_k_lo      (cfg_k_lo),
    .cfg_k_hi      (cfg_k_hi),
    .cfg_a_min     (cfg_a_min),
    .cfg_n_min     (cfg_n_min),
    .busy          (busy[3]),
    .sts_pauses    (sts_pauses[3]),
    .sts_blanked   (sts_blanked[3]),
    .sts_released  (sts_released[3]),
    .sts_dropped   (sts_dropped[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  assign scan_out[10:8] = 3'b000;

  // ==========================================================================
  // East output registers
  // ==========================================================================

  always_ff @(posedge smp_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_v     <= '0;
      east_h     <= '0;
      east_valid <= 4'd0;
      east_blank <= 4'd0;
    end else begin
      east_v     <= beam_out_v;
      east_h     <= beam_out_h;
      east_valid <= beam_out_valid;
      east_blank <= beam_out_blank;
    end
  end

  assign out0_v     = east_v[0];
  assign out0_h     = east_h[0];
  assign out0_valid = east_valid[0];
  assign out0_blank = east_blank[0];

  assign out1_v     = east_v[1];
  assign out1_h     = east_h[1];
  assign out1_valid = east_valid[1];
  assign out1_blank = east_blank[1];

  assign out2_v     = east_v[2];
  assign out2_h     = east_h[2];
  assign out2_valid = east_valid[2];
  assign out2_blank = east_blank[2];

  assign out3_v     = east_v[3];
  assign out3_h     = east_h[3];
  assign out3_valid = east_valid[3];
  assign out3_blank = east_blank[3];

  // ==========================================================================
  // Time base
  // ==========================================================================

  kpb_timebase u_timebase (
    .clk            (smp_clk),
    .rst_n          (east_rst_n),
    .slot_windows   (slot_windows),
    .win_start_next (win_start_next),
    .win_start      (win_start),
    .win_tag        (win_tag),
    .tag_bank       (tag_bank),
    .tag_slot       (tag_slot),
    .int_strobe     (int_strobe),
    .readout_bank   (readout_bank)
  );

  // ==========================================================================
  // Read-modify-write engines
  // ==========================================================================

  kpb_rmw_engine u_engine0 (
    .clk             (smp_clk),
    .rst_n           (engine_rst_n[0]),
    .test_mode       (test_mode),
    .rec_valid       (rec_valid[0]),
    .rec_edge        (beam_edge[0]),
    .rec_tag         (rec_tag[0]),
    .rec_index       (rec_index[0]),
    .rec_data        (rec_data[0]),
    .tag_bank        (tag_bank),
    .tag_slot        (tag_slot),
    .clear           (int_strobe),
    .clear_bank      (!readout_bank),
    .host_valid      (host_valid[0]),
    .host_bank       (host_bank),
    .host_word       (host_word),
    .host_ready      (host_ready[0]),
    .host_data_valid (host_data_valid[0]),
    .host_data       (host_data[0])
  );

  kpb_rmw_engine u_engine1 (
    .clk             (smp_clk),
    .rst_n           (engine_rst_n[1]),
    .test_mode       (test_mode),
    .rec_valid       (rec_valid[1]),
    .rec_edge        (beam_edge[1]),
    .rec_tag         (rec_tag[1]),
    .rec_index       (rec_index[1]),
    .rec_data        (rec_data[1]),
    .tag_bank        (tag_bank),
    .tag_slot        (tag_slot),
    .clear           (int_strobe),
    .clear_bank      (!readout_bank),
    .host_valid      (host_valid[1]),
    .host_bank       (host_bank),
    .host_word       (host_word),
    .host_ready      (host_ready[1]),
    .host_data_valid (host_data_valid[1]),
    .host_data       (host_data[1])
  );

  kpb_rmw_engine u_engine2 (
    .clk             (smp_clk),
    .rst_n           (engine_rst_n[2]),
    .test_mode       (test_mode),
    .rec_valid       (rec_valid[2]),
    .rec_edge        (beam_edge[2]),
    .rec_tag         (rec_tag[2]),
    .rec_index       (rec_index[2]),
    .rec_data        (rec_data[2]),
    .tag_bank        (tag_bank),
    .tag_slot        (tag_slot),
    .clear           (int_strobe),
    .clear_bank      (!readout_bank),
    .host_valid      (host_valid[2]),
    .host_bank       (host_bank),
    .host_word       (host_word),
    .host_ready      (host_ready[2]),
    .host_data_valid (host_data_valid[2]),
    .host_data       (host_data[2])
  );

  kpb_rmw_engine u_engine3 (
    .clk             (smp_clk),
    .rst_n           (engine_rst_n[3]),
    .test_mode       (test_mode),
    .rec_valid       (rec_valid[3]),
    .rec_edge        (beam_edge[3]),
    .rec_tag         (rec_tag[3]),
    .rec_index       (rec_index[3]),
    .rec_data        (rec_data[3]),
    .tag_bank        (tag_bank),
    .tag_slot        (tag_slot),
    .clear           (int_strobe),
    .clear_bank      (!readout_bank),
    .host_valid      (host_valid[3]),
    .host_bank       (host_bank),
    .host_word       (host_word),
    .host_ready      (host_ready[3]),
    .host_data_valid (host_data_valid[3]),
    .host_data       (host_data[3])
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  kpb_config u_config (
    .hclk           (hclk),
    .regs_clk       (regs_clk),
    .hrst_n         (hrst_sync_n),
    .far_smp_rst_n  (far_smp_rst_n),
    .write_enable   (cfg_write),
    .write_index    (cfg_write_index),
    .write_data     (hwdata[15:0]),
    .write_legal    (cfg_legal),
    .read_index     (cfg_read_index),
    .read_data      (cfg_read_data),
    .apply_start    (apply_start),
    .apply_idle     (apply_idle),
    .apply_done     (apply_done),
    .smp_clk        (smp_clk),
    .smp_rst_n      (east_rst_n),
    .far_hrst_n     (far_hrst_n),
    .win_start_next (win_start_next),
    .cfg_update     (cfg_update),
    .cfg_delay      (cfg_delay),
    .cfg_pre        (cfg_pre),
    .cfg_post       (cfg_post),
    .cfg_thresh     (cfg_thresh),
    .cfg_alpha      (cfg_alpha),
    .cfg_seed       (cfg_seed),
    .cfg_blank_max  (cfg_blank_max),
    .cfg_pause      (cfg_pause),
    .cfg_k_lo       (cfg_k_lo),
    .cfg_k_hi       (cfg_k_hi),
    .cfg_a_min      (cfg_a_min),
    .cfg_n_min      (cfg_n_min),
    .slot_windows   (slot_windows),
    .combine        (combine)
  );

  kpb_status_snapshot u_snapshot (
    .hclk          (hclk),
    .regs_clk      (regs_clk),
    .hrst_n        (hrst_sync_n),
    .far_smp_rst_n (far_smp_rst_n),
    .start         (snapshot_start),
    .idle          (snapshot_idle),
    .capture       (snapshot_capture),
    .done          (snapshot_done),
    .read_index    (counter_index),
    .read_data     (counter_data),
    .smp_clk       (smp_clk),
    .smp_rst_n     (east_rst_n),
    .far_hrst_n    (far_hrst_n),
    .sts_pauses    (sts_pauses),
    .sts_blanked   (sts_blanked),
    .sts_released  (sts_released),
    .sts_dropped   (sts_dropped)
  );

  kpb_bank_fetch u_bank_fetch (
    .hclk            (hclk),
    .hrst_n          (hrst_sync_n),
    .far_smp_rst_n   (far_smp_rst_n),
    .swap_event      (swap_event),
    .lookup_beam     (lookup_beam),
    .lookup_word     (lookup_word),
    .lookup_half     (lookup_half),
    .lookup_hit      (lookup_hit),
    .lookup_data     (lookup_data),
    .fetch_start     (fetch_start),
    .fetch_beam      (fetch_beam),
    .fetch_word      (fetch_word),
    .fetch_half      (fetch_half),
    .fetch_idle      (fetch_idle),
    .fetch_done      (fetch_done),
    .fetch_data      (fetch_data),
    .smp_clk         (smp_clk),
    .smp_rst_n       (east_rst_n),
    .far_hrst_n      (far_hrst_n),
    .readout_bank    (readout_bank),
    .host_valid      (host_valid),
    .host_bank       (host_bank),
    .host_word       (host_word),
    .host_ready      (host_ready),
    .host_data_valid (host_data_valid),
    .host_data       (host_data)
  );

  kpb_swap_event u_swap_event (
    .smp_clk       (smp_clk),
    .smp_rst_n     (east_rst_n),
    .far_hrst_n    (far_hrst_n),
    .swap          (int_strobe),
    .hclk          (hclk),
    .hrst_n        (hrst_sync_n),
    .far_smp_rst_n (far_smp_rst_n),
    .swap_event    (swap_event)
  );

  // Readout bank for STATUS, steady between swaps
  kpb_sync u_bank_sync (
    .clk   (hclk),
    .rst_n (hrst_sync_n),
    .d     (readout_bank),
    .q     (readout_bank_sync)
  );

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  kpb_clock_gate u_gate_regs (
    .clk       (hclk),
    .enable    (regs_enable),
    .test_mode (test_mode),
    .gclk      (regs_clk)
  );

  kpb_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .regs_clk         (regs_clk),
    .hresetn          (hresetn),
    .hrst_n           (hrst_sync_n),
    .release_n        (hrst_release_n),
    .test_mode        (test_mode),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .regs_enable      (regs_enable),
    .far_smp_rst_n    (far_smp_rst_n),
    .readout_bank     (readout_bank_sync),
    .swap_event       (swap_event),
    .cfg_write        (cfg_write),
    .cfg_write_index  (cfg_write_index),
    .cfg_legal        (cfg_legal),
    .cfg_read_index   (cfg_read_index),
    .cfg_read_data    (cfg_read_data),
    .apply_start      (apply_start),
    .apply_idle       (apply_idle),
    .apply_done       (apply_done),
    .snapshot_start   (snapshot_start),
    .snapshot_idle    (snapshot_idle),
    .snapshot_capture (snapshot_capture),
    .snapshot_done    (snapshot_done),
    .counter_index    (counter_index),
    .counter_data     (counter_data),
    .lookup_beam      (lookup_beam),
    .lookup_word      (lookup_word),
    .lookup_half      (lookup_half),
    .lookup_hit       (lookup_hit),
    .lookup_data      (lookup_data),
    .fetch_start      (fetch_start),
    .fetch_beam       (fetch_beam),
    .fetch_word       (fetch_word),
    .fetch_half       (fetch_half),
    .fetch_idle       (fetch_idle),
    .fetch_done       (fetch_done),
    .fetch_data       (fetch_data)
  );

endmodule
