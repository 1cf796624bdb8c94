// ----------------------------------------------------------------------------
// kpb_beam_tb.sv
// Smoke and directed testbenches of kpb_beam
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kpb_beam_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int    DELAY      = 48;
  localparam int    DELAY_TWO  = 64;
  localparam int    PRE        = 64;
  localparam int    POST       = 30;
  localparam int    BLANK_MAX  = 100;
  localparam int    PAUSE      = 16;
  localparam int    WINDOW     = 256;
  localparam int    NUM_LAGS   = 3;
  localparam int    K_LO       = 8192;
  localparam int    K_HI       = 16384;
  localparam int    N_MIN      = 100;
  localparam int    RUN_ONE    = 9 * WINDOW;
  localparam int    IDLE       = 1500;
  localparam int    RUN_TWO    = 10 * WINDOW;
  localparam int    CHANGE     = 4 * WINDOW;
  localparam int    PULSE_ONE  = 3 * WINDOW + 100;
  localparam int    PULSE_TWO  = 5 * WINDOW + 60;
  localparam int    PULSE_JOIN = PULSE_ONE + 45;
  localparam int    SQUARE     = 6 * WINDOW + 200;
  localparam int    THRESH     = 64;
  localparam int    THRESH_LOW = 18;
  localparam int    LOW_FROM   = 8 * WINDOW;
  localparam int    ALPHA      = 6;
  localparam int    ALPHA_TWO  = 4;
  localparam int    ALPHA_FROM = 7 * WINDOW;
  localparam int    SEED       = 1024;
  localparam int    ORIGIN     = 4;
  localparam real   HALF_NS    = 3.676;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  logic        clk = 1'b0;
  logic        gate_open;
  logic        gate_latch = 1'b0;
  logic        smp_clk;
  logic        rst_n = 1'b1;

  logic [9:0]  in_v = '0;
  logic [9:0]  in_h = '0;
  logic        in_valid = 1'b0;
  logic        det_out;
  logic        det_comb = 1'b0;
  logic [9:0]  out_v;
  logic [9:0]  out_h;
  logic        out_valid;
  logic        out_blank;
  logic        rec_valid;
  logic [1:0]  rec_tag;
  logic [3:0]  rec_index;
  logic [63:0] rec_data;
  logic        win_start = 1'b0;
  logic [7:0]  delay_setting = 8'(DELAY);
  logic [7:0]  thresh_setting = 8'(THRESH);
  logic [3:0]  alpha_setting = 4'(ALPHA);
  logic        alpha_request = 1'b0;
  logic        low_request = 1'b0;
  logic        change_request = 1'b0;
  logic [1:0]  win_tag = '0;
  logic        busy;
  logic [15:0] sts_pauses;
  logic [23:0] sts_blanked;
  logic [15:0] sts_released;
  logic [15:0] sts_dropped;
  logic [1:0]  scan_out;

  always #(HALF_NS) clk = !clk;

  // Root clock gate of the top: open for busy, a valid west sample or a
  // recent combined detection
  logic [3:0] det_history = '0;

  assign gate_open = busy || in_valid || det_comb || (det_history != '0);

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign smp_clk = clk && gate_latch;

  kpb_beam #(
    .NUM_LAGS (NUM_LAGS)
  ) dut (
    .smp_clk       (smp_clk),
    .rst_n         (rst_n),
    .in_v          (in_v),
    .in_h          (in_h),
    .in_valid      (in_valid),
    .det_out       (det_out),
    .det_comb      (det_comb),
    .out_v         (out_v),
    .out_h         (out_h),
    .out_valid     (out_valid),
    .out_blank     (out_blank),
    .rec_valid     (rec_valid),
    .rec_tag       (rec_tag),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
    .win_start     (win_start),
    .win_tag       (win_tag),
    .cfg_delay     (delay_setting),
    .cfg_pre       (8'(PRE)),
    .cfg_post      (8'(POST)),
    .cfg_thresh    (thresh_setting),
    .cfg_alpha     (alpha_setting),
    .cfg_seed      (16'(SEED)),
    .cfg_blank_max (12'(BLANK_MAX)),
    .cfg_pause     (8'(PAUSE)),
    .cfg_k_lo      (16'(K_LO)),
    .cfg_k_hi      (16'(K_HI)),
    .cfg_a_min     (16'd1),
    .cfg_n_min     (9'(N_MIN)),
    .busy          (busy),
    .sts_pauses    (sts_pauses),
    .sts_blanked   (sts_blanked),
    .sts_released  (sts_released),
    .sts_dropped   (sts_dropped),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, text);
    end
  endtask

  // ==========================================================================
  // Top model on the free clock: west register, combiner, time base
  // ==========================================================================
  int cycle = 0;
  int stream_cycle = -1;
  int in_mark = -1;
  bit second_stream = 1'b0;
  int window_count = 0;
  int win_number = -1;

  function automatic int noise();
    int sum = 0;
    for (int i = 0; i < 4; i++) begin
      sum += int'($urandom_range(50)) - 25;
    end
    return sum;
  endfunction

  function automatic logic [9:0] clip(input int value);
    if (value > 511) return 10'd511;
    if (value < -512) return 10'h200;
    return 10'(value);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int next;
    int v;
    int h;
    next = cycle + 1;

    det_comb    <= det_out;
    det_history <= {det_history[2:0], det_comb};

    // The reset is released after cycle ORIGIN + 1, which is edge 1 of the
    // reference cycle count, and the time base starts in cycle 2 of it.
    win_start <= (next >= ORIGIN + 2) && ((next - ORIGIN - 2) % WINDOW == 0);
    if ((next >= ORIGIN + 2) && ((next - ORIGIN - 2) % WINDOW == 0)) begin
      win_tag <= 2'(window_count);
      window_count++;
      win_number <= window_count - 1;
      if (alpha_request) begin
        alpha_setting <= 4'(ALPHA_TWO);
        alpha_request <= 1'b0;
      end
      if (low_request) begin
        thresh_setting <= 8'(THRESH_LOW);
        low_request    <= 1'b0;
      end
      if (change_request) begin
        delay_setting  <= 8'(DELAY_TWO);
        change_request <= 1'b0;
      end
    end

    if (stream_cycle >= 0) begin
      v = noise();
      h = noise();
      if (((stream_cycle >= PULSE_ONE) && (stream_cycle < PULSE_ONE + 5))
       || ((stream_cycle >= PULSE_JOIN) && (stream_cycle < PULSE_JOIN + 3))
       || ((stream_cycle >= PULSE_TWO) && (stream_cycle < PULSE_TWO + 40))) begin
        v += 400;
        h -= 400;
      end

      // A square wave of the noise power, with a kurtosis of 1
      if (!second_stream && (stream_cycle >= SQUARE) && (stream_cycle < SQUARE + 2 * WINDOW)) begin
        v = stream_cycle[1] ? 29 : -29;
        h = stream_cycle[0] ? 29 : -29;
      end
      in_v     <= clip(v);
      in_h     <= clip(h);
      in_valid <= 1'b1;
      in_mark  <= stream_cycle;
      stream_cycle++;
    end else begin
      in_v     <= '0;
      in_h     <= '0;
      in_valid <= 1'b0;
      in_mark  <= -1;
    end
  end

  // ==========================================================================
  // Partition model on the gated clock
  // ==========================================================================
  // Edge e takes the port sample into the input stage, det_out after edge
  // e + 3 belongs to it, and the out register holds it after edge e + D + 2.
  int          edge_count = 0;
  int          first_edge = 0;
  int          pulse_edge [2] = '{-1, -1};
  logic [9:0]  sample_v     [65536];
  logic [9:0]  sample_h     [65536];
  logic        sample_valid [65536];
  logic        detected     [65536];
  int          blank_left = BLANK_MAX;
  int          pause_left = 0;
  int          blanked = 0;
  int          pauses = 0;

  int delay_old = DELAY;
  int delay_new = DELAY;
  int change_edge = -1;

  function automatic int pre_eff(input int delay);
    return (PRE < delay - 8) ? PRE : delay - 8;
  endfunction

  function automatic logic guarded(input int index);
    int reach;
    reach = pre_eff(((change_edge >= 0) && (index > change_edge)) ? delay_new : delay_old);
    for (int j = index - POST; j <= index + reach; j++) begin
      if ((j >= 0) && (j < edge_count - 4) && detected[j]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int gaps = 0;
  longint accumulator = 0;
  int     shift = 0;
  int     alpha_register = 0;
  bit     reload = 1'b0;
  bit     reload_next;
  longint background_at [65536];
  int     thresh_at [65536];
  int     det_errors = 0;

  function automatic longint power_of(input logic [9:0] v, input logic [9:0] h);
    return longint'($signed(v)) * longint'($signed(v)) + longint'($signed(h)) * longint'($signed(h));
  endfunction

  // S16 of the sample taken at edge e, against THRESH times the background
  // that the tracker held in cycle e + 1
  function automatic logic expected_detection(input int e);
    longint sum = 0;
    for (int j = e - 15; j <= e; j++) begin
      if ((j >= first_edge) && sample_valid[j]) sum += power_of(sample_v[j], sample_h[j]);
    end
    return sum > longint'(thresh_at[e + 1]) * background_at[e + 1];
  endfunction

  always @(posedge smp_clk) begin
    int index;
    logic blank;
    logic gap;
    if (rst_n) begin
      edge_count++;
      if (first_edge == 0) begin
        first_edge = edge_count;
      end
      thresh_at[edge_count]    = int'(thresh_setting);
      sample_v[edge_count]     = in_v;
      sample_h[edge_count]     = in_h;
      sample_valid[edge_count] = in_valid;
      if (in_valid && (in_mark == PULSE_ONE)) pulse_edge[0] = edge_count;
      if (in_valid && (in_mark == PULSE_TWO)) pulse_edge[1] = edge_count;
      // Tracker: the out sample of the previous cycle enters ACC at this
      // edge. A new ALPHA reaches its register at one edge, raises the
      // reload at the next and reloads ACC at the one after.
      if (edge_count == first_edge + 1) begin
        accumulator = longint'(SEED) << alpha_register;
        shift       = alpha_register;
        reload      = 1'b0;
      end else if (edge_count > first_edge + 1) begin
        reload_next = (alpha_register != shift) && !reload;
        if (reload) begin
          accumulator = (accumulator >>> shift) << alpha_register;
          shift       = alpha_register;
        end else if (out_valid && !out_blank) begin
          accumulator = accumulator + power_of(out_v, out_h) - (accumulator >>> shift);
        end
        reload = reload_next;
      end
      alpha_register = int'(alpha_setting);
      background_at[edge_count] = (edge_count > first_edge) ? (accumulator >>> shift) : 0;

      if (edge_count >= first_edge + 4) begin
        detected[edge_count - 4] = det_out;
        if (det_out !== expected_detection(edge_count - 4)) begin
          det_errors++;
          fail($sformatf("det_out of sample %0d is %0b", edge_count - 4, det_out));
        end
      end

      // A new D reaches the delay register at the edge after win_start. The
      // out register shows a gap of D cycles from the next edge on, and the
      // samples taken from that edge come out with the new D.
      if (win_start && (int'(delay_setting) != delay_new)) begin
        delay_old   = delay_new;
        delay_new   = int'(delay_setting);
        change_edge = edge_count;
      end

      // Out register of the previous cycle
      gap = 1'b0;
      if ((change_edge < 0) || (edge_count <= change_edge + 1)) begin
        index = edge_count - delay_old - 2;
      end else begin
        index = edge_count - delay_new - 2;
        gap   = (edge_count <= change_edge + delay_new + 1);
      end
      if ((edge_count > first_edge) && ((index < first_edge) || gap)) begin
        if (out_valid || out_blank || (out_v != 0) || (out_h != 0)) begin
          fail($sformatf("sample in the refill gap at edge %0d", edge_count));
        end
        gaps++;
        gap_at[cycle] = 1'b1;
      end else if (index >= first_edge) begin
        blank = guarded(index) && (pause_left == 0);
        if (blank) begin
          blank_left--;
          if (blank_left == 0) begin
            pause_left = PAUSE;
            blank_left = BLANK_MAX;
            pauses++;
          end
        end else begin
          blank_left = BLANK_MAX;
          if (pause_left > 0) pause_left--;
        end
        if (blank && sample_valid[index]) blanked++;
        if (out_valid !== sample_valid[index]) fail($sformatf("out_valid of sample %0d", index));
        if (out_blank !== blank) fail($sformatf("out_blank of sample %0d is %0b", index, out_blank));
        if (out_v !== (blank ? 10'd0 : sample_v[index])) fail($sformatf("out_v of sample %0d", index));
        if (out_h !== (blank ? 10'd0 : sample_h[index])) fail($sformatf("out_h of sample %0d", index));
      end
    end
  end

  // ==========================================================================
  // Windows seen at the out register
  // ==========================================================================
  // A window is complete when the partition took its start and the next
  // one, holds no refill sample, and no resynchronization falls from its
  // first cycle to the first cycle of the next window.
  localparam int MAX_WINDOWS = 64;

  longint sum_v       [MAX_WINDOWS][4];
  longint sum_h       [MAX_WINDOWS][4];
  int     count_n     [MAX_WINDOWS];
  int     count_valid [MAX_WINDOWS];
  int     start_cycle [MAX_WINDOWS];
  bit     seen        [MAX_WINDOWS];
  bit     released    [MAX_WINDOWS];
  bit     gap_at      [65536];
  int     seen_v      [65536];
  int     seen_h      [65536];
  int     resync_at   [$];
  int     open_window = -1;
  int     last_closed [4] = '{-1, -1, -1, -1};
  logic   busy_before = 1'b0;

  bit     edge_at     [65536];
  bit     busy_at     [65536];

  always @(posedge smp_clk) begin
    if (rst_n) begin
      edge_at[cycle] = 1'b1;
    end
    if (rst_n && win_start) begin
      seen[win_number] = 1'b1;
    end
  end

  // The partition opens a window two edges after its start, unless busy
  // falls before
  function automatic bit opened(input int window);
    int c;
    c = start_cycle[window];
    return edge_at[c] && edge_at[c + 1]
        && !(busy_at[c] && !busy_at[c + 1]) && !(busy_at[c + 1] && !busy_at[c + 2]);
  endfunction

  always @(posedge clk) begin
    longint x;
    longint y;
    if (busy_before && !busy) begin
      resync_at.push_back(cycle - 1);
    end
    busy_before = busy;
    busy_at[cycle] = busy;

    if (win_start) begin
      start_cycle[win_number] = cycle;
    end
    if ((win_number >= 0) && (cycle == start_cycle[win_number] + 2)) begin
      if (open_window >= 0) begin
        last_closed[open_window % 4] = open_window;
      end
      open_window = win_number;
      count_n[open_window] = 0;
      count_valid[open_window] = 0;
      for (int i = 0; i < 4; i++) begin
        sum_v[open_window][i] = 0;
        sum_h[open_window][i] = 0;
      end
    end
    seen_v[cycle] = int'($signed(out_v));
    seen_h[cycle] = int'($signed(out_h));
    if (open_window >= 0) begin
      x = longint'($signed(out_v));
      y = longint'($signed(out_h));
      if (out_valid) count_valid[open_window]++;
      if (out_valid && !out_blank) begin
        count_n[open_window]++;
        for (int i = 0; i < 4; i++) begin
          sum_v[open_window][i] += x ** (i + 1);
          sum_h[open_window][i] += y ** (i + 1);
        end
      end
    end
  end

  function automatic bit complete(input int window);
    int first;
    first = start_cycle[window] + 2;
    if (!seen[window] || !seen[window + 1]) return 1'b0;
    for (int t = first; t < first + WINDOW; t++) begin
      if (gap_at[t]) return 1'b0;
    end
    foreach (resync_at[i]) begin
      if ((resync_at[i] >= first) && (resync_at[i] <= first + WINDOW)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit polarization_pass(input int n, input longint s [4]);
    logic signed [159:0] big_n, s1, s2, s3, s4, a, b, a2;
    big_n = 160'(n);
    s1 = 160'(s[0]);
    s2 = 160'(s[1]);
    s3 = 160'(s[2]);
    s4 = 160'(s[3]);
    a  = big_n * s2 - s1 * s1;
    b  = big_n * big_n * big_n * s4 - 4 * big_n * big_n * s1 * s3
       + 6 * big_n * s1 * s1 * s2 - 3 * s1 * s1 * s1 * s1;
    a2 = a * a;
    return (a >= 1) && (K_LO * a2 <= (b <<< 12)) && ((b <<< 12) <= K_HI * a2);
  endfunction

  // C_k sums V at cycle t times H at cycle t - k over the window's cycles
  function automatic longint correlation(input int window, input int lag);
    longint sum = 0;
    int first;
    first = start_cycle[window] + 2;
    for (int t = first; t < first + WINDOW; t++) begin
      sum += longint'(seen_v[t]) * longint'(seen_h[t - lag]);
    end
    return sum;
  endfunction

  function automatic bit window_pass(input int window);
    if ((window < 0) || !complete(window) || (count_n[window] < N_MIN)) return 1'b0;
    return polarization_pass(count_n[window], sum_v[window])
        && polarization_pass(count_n[window], sum_h[window]);
  endfunction

  // ==========================================================================
  // Record bus
  // ==========================================================================
  int records = 0;
  int words_left = 0;
  int last_word_cycle = 0;
  int record_tag = 0;
  int record_window = 0;
  bit check_correlation = 1'b0;

  initial begin
    check_correlation = $test$plusargs("check_correlation");
  end

  always @(posedge clk) begin
    longint expected;
    int tag;
    if (rec_valid) begin
      tag = int'(rec_tag);
      if (rec_index == 0) begin
        if (words_left != 0) fail("record started before the last one ended");
        words_left    = 16;
        record_tag    = tag;
        record_window = last_closed[tag];
        if (record_window < 0) fail("record of a window that never closed");
        if (rec_data[63:48] != 16'd1) fail("record header windows field");
        if (rec_data[23:0] != 24'(count_n[record_window])) begin
          fail($sformatf("record N %0d, expected %0d", rec_data[23:0], count_n[record_window]));
        end
        if (rec_data[47:24] != 24'(count_valid[record_window])) fail("record N_valid");
        released[record_window] = 1'b1;
        $display("record of window %0d (start %0d) at cycle %0d, N %0d",
                 record_window, start_cycle[record_window], cycle, rec_data[23:0]);
      end else if (cycle - last_word_cycle < 2) begin
        fail("record words closer than two cycles");
      end
      if ((tag != record_tag) || (int'(rec_index) != 16 - words_left)) begin
        fail($sformatf("record word order, index %0d", rec_index));
      end
      if ((rec_index >= 1) && (rec_index <= 8)) begin
        expected = (rec_index <= 4) ? sum_v[record_window][rec_index - 1]
                                    : sum_h[record_window][rec_index - 5];
        if (rec_data != 64'(expected)) fail($sformatf("record word %0d", rec_index));
      end
      if ((rec_index >= 9) && (rec_index < 9 + NUM_LAGS) && check_correlation) begin
        expected = correlation(record_window, int'(rec_index) - 9 - (NUM_LAGS - 1) / 2);
        if (rec_data != 64'(expected)) fail($sformatf("record word %0d (correlation)", rec_index));
      end
      if ((rec_index >= 9 + NUM_LAGS) && (rec_data != 0)) fail("unused record word not zero");
      last_word_cycle = cycle;
      words_left--;
      if (words_left == 0) begin
        records++;
        if (cycle > start_cycle[record_window] + 2 * WINDOW + 200) begin
          fail($sformatf("record released at cycle %0d, after cycle 200 of window w + 2", cycle));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int records_before_idle;
  int wake_cycle;
  int change_cycle;
  int released_awake;
  int released_changed;
  int decisions;
  int gated_edges;
  int busy_low_cycle;

  initial begin
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Stream, pulses, records
    stream_cycle = 0;
    wait (stream_cycle == RUN_ONE);
    stream_cycle = -1;
    records_before_idle = records;

    // Idle until busy falls and the gate closes
    busy_low_cycle = -1;
    for (int i = 0; i < IDLE; i++) begin
      @(posedge clk);
      if (!busy && (busy_low_cycle < 0)) busy_low_cycle = cycle;
    end
    if (busy_low_cycle < 0) begin
      fail("busy did not fall after the inputs stopped");
    end else begin
      $display("busy fell %0d cycles after the last valid sample", busy_low_cycle - (cycle - IDLE));
    end
    gated_edges = edge_count;
    repeat (300) @(posedge clk);
    if (edge_count != gated_edges) fail("partition clock still running after busy fell");
    if (busy) fail("busy rose while idle");

    // Wake-up and a second stream, with a change of D
    second_stream = 1'b1;
    wake_cycle = cycle;
    stream_cycle = 0;
    repeat (CHANGE) @(posedge clk);
    change_request = 1'b1;
    change_cycle = cycle;
    repeat (ALPHA_FROM - CHANGE) @(posedge clk);
    alpha_request = 1'b1;
    repeat (LOW_FROM - ALPHA_FROM) @(posedge clk);
    low_request = 1'b1;
    repeat (RUN_TWO - LOW_FROM) @(posedge clk);
    stream_cycle = -1;
    repeat (600) @(posedge clk);

    // Checks
    if (pulse_edge[0] < 0 || !detected[pulse_edge[0]] || detected[pulse_edge[0] - 1]) fail("first pulse not detected at its first sample");
    if (pulse_edge[1] < 0 || !detected[pulse_edge[1]] || detected[pulse_edge[1] - 1]) fail("second pulse not detected at its first sample");
    if (records_before_idle < 2) fail($sformatf("only %0d records before idle", records_before_idle));
    released_awake = 0;
    released_changed = 0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      if (released[w] && (start_cycle[w] > wake_cycle) && (start_cycle[w] < change_cycle)) released_awake++;
      if (released[w] && (start_cycle[w] > change_cycle)) released_changed++;
    end
    if (released_awake == 0) fail("no record of a window between wake-up and the change of D");
    if (released_changed == 0) fail("no record of a window after the change of D");
    if (change_edge < 0) fail("D never changed");
    if (gaps != DELAY + 1 + DELAY_TWO) fail($sformatf("%0d gap samples, expected %0d", gaps, DELAY + 1 + DELAY_TWO));
    if (int'(sts_released) != records) fail($sformatf("RELEASED %0d, records %0d", sts_released, records));
    if (int'(sts_blanked) != blanked) fail($sformatf("BLANKED %0d, expected %0d", sts_blanked, blanked));
    if (int'(sts_pauses) != pauses) fail($sformatf("PAUSES %0d, expected %0d", sts_pauses, pauses));
    if (pauses == 0) fail("the blank limit never paused");

    // Neighbour rule, and one decision for every window that closed. The
    // window open when the partition fell asleep at the end is not closed.
    decisions = -1;
    for (int w = 0; w + 1 < MAX_WINDOWS; w++) begin
      logic expected_release;
      if (!seen[w]) continue;
      if (opened(w)) decisions++;
      expected_release = window_pass(w - 1) && window_pass(w) && window_pass(w + 1);
      if ($test$plusargs("windows")) begin
        $display("window %0d start %0d complete %0b N %0d pass %0b released %0b",
                 w, start_cycle[w], complete(w), count_n[w], window_pass(w), released[w]);
      end
      if (released[w] != expected_release) begin
        fail($sformatf("window %0d released %0b, expected %0b", w, released[w], expected_release));
      end
    end
    if (int'(sts_released) + int'(sts_dropped) != decisions) begin
      fail($sformatf("RELEASED + DROPPED is %0d, expected %0d", sts_released + sts_dropped, decisions));
    end

    $display("records %0d (%0d before idle), RELEASED %0d, DROPPED %0d, BLANKED %0d, PAUSES %0d",
             records, records_before_idle, sts_released, sts_dropped, sts_blanked, sts_pauses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ============================================================================
// Directed cases
// ============================================================================
// Each case is chosen with +case=<name>. Cycles are counted as in the plan's
// reference cycle, so the partition leaves reset in cycle 1 and its first
// active edge is edge 2. Sample s is the one that the input stage holds in
// cycle s, taken from the west register of cycle s - 1.

module kpb_beam_case_tb;

  localparam int  CYCLES   = 8192;
  localparam int  WINDOW   = 256;
  localparam int  NUM_LAGS = 3;
  localparam real HALF_NS  = 3.676;

  // ==========================================================================
  // Clock, root gate and ports
  // ==========================================================================
  logic clk = 1'b0;
  logic gate_latch = 1'b0;
  logic gate_open;
  logic smp_clk;
  logic rst_n = 1'b0;
  bit   gated = 1'b0;
  int   cycle = -4;

  logic [9:0]  in_v = '0;
  logic [9:0]  in_h = '0;
  logic        in_valid = 1'b0;
  logic        det_out;
  logic        det_comb = 1'b0;
  logic [9:0]  out_v;
  logic [9:0]  out_h;
  logic        out_valid;
  logic        out_blank;
  logic        rec_valid;
  logic [1:0]  rec_tag;
  logic [3:0]  rec_index;
  logic [63:0] rec_data;
  logic        win_start = 1'b0;
  logic [1:0]  win_tag = '0;
  logic        busy;
  logic [15:0] sts_pauses;
  logic [23:0] sts_blanked;
  logic [15:0] sts_released;
  logic [15:0] sts_dropped;
  logic [1:0]  scan_out;

  logic [7:0]  cfg_delay;
  logic [7:0]  cfg_pre;
  logic [7:0]  cfg_post;
  logic [7:0]  cfg_thresh;
  logic [3:0]  cfg_alpha;
  logic [15:0] cfg_seed;
  logic [11:0] cfg_blank_max;
  logic [7:0]  cfg_pause;

  always #(HALF_NS) clk = !clk;

  // Stimulus by cycle
  logic [9:0]  west_v       [CYCLES];
  logic [9:0]  west_h       [CYCLES];
  logic        west_valid   [CYCLES];
  logic        comb_at      [CYCLES];
  logic        applied_at   [CYCLES];
  int          delay_at     [CYCLES];
  int          pre_at       [CYCLES];
  int          post_at      [CYCLES];
  int          thresh_at    [CYCLES];
  int          alpha_at     [CYCLES];
  int          seed_at      [CYCLES];
  int          blank_max_at [CYCLES];
  int          pause_at     [CYCLES];

  // The top's root gate as built: open in reset, for busy, for a valid west
  // sample now or in the cycle before, for det_comb now or in the last four
  // cycles, and in the three cycles after a window start that applies a new
  // configuration
  logic       valid_last = 1'b0;
  logic [3:0] det_history = '0;
  logic       apply_recent;

  assign apply_recent = (cycle >= 3) && (applied_at[cycle - 1] || applied_at[cycle - 2] || applied_at[cycle - 3]);
  assign gate_open    = !rst_n || busy || in_valid || valid_last || det_comb || (det_history != '0)
                     || apply_recent;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign smp_clk = gated ? (clk && gate_latch) : clk;

  kpb_beam #(
    .NUM_LAGS (NUM_LAGS)
  ) dut (
    .smp_clk       (smp_clk),
    .rst_n         (rst_n),
    .in_v          (in_v),
    .in_h          (in_h),
    .in_valid      (in_valid),
    .det_out       (det_out),
    .det_comb      (det_comb),
    .out_v         (out_v),
    .out_h         (out_h),
    .out_valid     (out_valid),
    .out_blank     (out_blank),
    .rec_valid     (rec_valid),
    .rec_tag       (rec_tag),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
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
    .cfg_k_lo      (16'd8192),
    .cfg_k_hi      (16'd16384),
    .cfg_a_min     (16'd1),
    .cfg_n_min     (9'd100),
    .busy          (busy),
    .sts_pauses    (sts_pauses),
    .sts_blanked   (sts_blanked),
    .sts_released  (sts_released),
    .sts_dropped   (sts_dropped),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Case set-up tasks
  // ==========================================================================
  string name;
  int    last_cycle;
  int    check_from;
  int    stopped_at [$];
  int    awake_from [$];
  int    awake_to   [$];
  bit    in_interval [CYCLES];
  int    det_from    [$];
  int    det_to      [$];
  int    det_seed    [$];

  function automatic int window_start(input int number);
    return 2 + number * WINDOW;
  endfunction

  function automatic logic [9:0] noise(input int s);
    int value;
    value = int'($urandom_range(160)) - 80;
    return 10'(value);
  endfunction

  // Valid samples first to last
  task automatic stream(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      west_valid[s - 1] = 1'b1;
      west_v[s - 1]     = noise(s);
      west_h[s - 1]     = noise(s);
    end
  endtask

  task automatic burst(input int first, input int length, input int level);
    for (int s = first; s < first + length; s++) begin
      west_valid[s - 1] = 1'b1;
      west_v[s - 1]     = 10'(level);
      west_h[s - 1]     = 10'(level);
    end
  endtask

  task automatic combined(input int first, input int last);
    for (int c = first; c <= last; c++) comb_at[c] = 1'b1;
  endtask

  task automatic blank_samples(input int first, input int last);
    for (int s = first; s <= last; s++) in_interval[s] = 1'b1;
  endtask

  // A configuration applied at window start w holds from that cycle on
  task automatic apply(input int w, input string field, input int value);
    if ((w - 2) % WINDOW != 0) $fatal(1, "apply off a window start");
    applied_at[w] = 1'b1;
    for (int c = w; c < CYCLES; c++) begin
      case (field)
        "delay":     delay_at[c]     = value;
        "pre":       pre_at[c]       = value;
        "post":      post_at[c]      = value;
        "thresh":    thresh_at[c]    = value;
        "alpha":     alpha_at[c]     = value;
        "seed":      seed_at[c]      = value;
        "blank_max": blank_max_at[c] = value;
        "pause":     pause_at[c]     = value;
        default:     $fatal(1, "unknown field %s", field);
      endcase
    end
  endtask

  // Reset values of the configuration registers
  task automatic defaults();
    for (int c = 0; c < CYCLES; c++) begin
      west_v[c]       = '0;
      west_h[c]       = '0;
      west_valid[c]   = 1'b0;
      comb_at[c]      = 1'b0;
      applied_at[c]   = 1'b0;
      in_interval[c]  = 1'b0;
      delay_at[c]     = 250;
      pre_at[c]       = 64;
      post_at[c]      = 128;
      thresh_at[c]    = 64;
      alpha_at[c]     = 6;
      seed_at[c]      = 1024;
      blank_max_at[c] = 1024;
      pause_at[c]     = 64;
    end
  endtask

  task automatic from_reset(input string field, input int value);
    for (int c = 0; c < CYCLES; c++) begin
      case (field)
        "delay":     delay_at[c]     = value;
        "pre":       pre_at[c]       = value;
        "post":      post_at[c]      = value;
        "blank_max": blank_max_at[c] = value;
        "pause":     pause_at[c]     = value;
        default:     $fatal(1, "unknown field %s", field);
      endcase
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic set_up();
    defaults();
    check_from = 400;
    case (name)

      // A run that reaches back over the head of the queue
      "reach_back": begin
        from_reset("delay", 250);
        from_reset("pre", 0);
        from_reset("post", 0);
        from_reset("blank_max", 0);
        stream(2, 1400);
        combined(800, 1000);
        combined(1010, 1012);
        apply(window_start(4), "pre", 113);
        combined(1040, 1040);
        blank_samples(796, 1036);
        last_cycle = 1700;
      end

      // A partition stopped from its reset on, woken by a short det_comb
      "gated_start_one", "gated_start_two": begin
        gated = 1'b1;
        combined(1500, (name == "gated_start_one") ? 1500 : 1501);
        stream(1531, 1830);
        stopped_at.push_back(1400);
        blank_samples(1496 - 64, ((name == "gated_start_one") ? 1496 : 1497) + 128);
        check_from = 2;
        last_cycle = 2200;
      end

      // A run held across a change of D that lowers POST
      "post_lowered": begin
        from_reset("delay", 16);
        from_reset("pre", 39);
        from_reset("post", 219);
        from_reset("blank_max", 0);
        stream(2, 1300);
        combined(740, 773);
        apply(window_start(3), "delay", 255);
        apply(window_start(3), "post", 43);
        blank_samples(736 - 8, 769 + 43);
        check_from = 600;
        last_cycle = 1400;
      end

      "post_lowered_short": begin
        from_reset("delay", 100);
        from_reset("pre", 39);
        from_reset("post", 100);
        from_reset("blank_max", 0);
        stream(2, 1300);
        combined(740, 773);
        apply(window_start(3), "delay", 99);
        apply(window_start(3), "post", 10);
        blank_samples(736 - 39, 769 + 10);
        check_from = 600;
        last_cycle = 1400;
      end

      // A blank-limit pause across a clock-gated standby
      "pause_standby": begin
        gated = 1'b1;
        from_reset("delay", 100);
        from_reset("pre", 0);
        from_reset("post", 0);
        from_reset("blank_max", 50);
        from_reset("pause", 200);
        stream(2, 1000);
        combined(1400, 1449);
        blank_samples(1396, 1445);
        stopped_at.push_back(4000);
        stream(5001, 5300);
        combined(5000, 5299);
        blank_samples(4996, 5295);
        check_from = 200;
        last_cycle = 5800;
      end

      // An applied SEED loads the tracker on a running partition. No valid
      // sample reaches the tracker between an apply and the burst after it,
      // so BG is then the seed. The first burst runs on the reset seed.
      "seed_running": begin
        burst(201, 16, 60);
        det_from.push_back(201);
        det_to.push_back(216);
        det_seed.push_back(1024);
        apply(window_start(2), "seed", 16);
        burst(701, 16, 20);
        det_from.push_back(701);
        det_to.push_back(716);
        det_seed.push_back(16);
        apply(window_start(4), "seed", 1024);
        burst(1201, 16, 60);
        det_from.push_back(1201);
        det_to.push_back(1216);
        det_seed.push_back(1024);
        apply(window_start(6), "seed", 8);
        apply(window_start(6), "alpha", 4);
        burst(1701, 16, 10);
        det_from.push_back(1701);
        det_to.push_back(1716);
        det_seed.push_back(8);
        check_from = CYCLES;
        last_cycle = 2100;
      end

      // The same on a partition whose clock is stopped at the apply. A short
      // det_comb wakes it once before, with no valid sample to move BG.
      "seed_stopped": begin
        gated = 1'b1;
        combined(100, 100);
        apply(window_start(5), "seed", 16);
        stopped_at.push_back(window_start(5) + 1);
        burst(1501, 16, 20);
        det_from.push_back(1501);
        det_to.push_back(1516);
        det_seed.push_back(16);
        check_from = CYCLES;
        last_cycle = 1900;
      end

      // A full queue and two runs that join none, each merged into the
      // last interval, then a run queued alone once the queue has drained
      "queue_full": begin
        from_reset("delay", 250);
        from_reset("pre", 2);
        from_reset("post", 1);
        from_reset("blank_max", 0);
        stream(2, 1200);
        for (int run = 0; run < 5; run++) combined(400 + 10 * run, 401 + 10 * run);
        combined(450, 450);
        combined(700, 700);
        blank_samples(394, 398);
        blank_samples(404, 408);
        blank_samples(414, 418);
        blank_samples(424, 447);
        blank_samples(694, 697);
        check_from = 300;
        last_cycle = 1100;
      end

      // D changed from 100 to 40 while the clock is stopped. The refill
      // must hold the clock on by itself, and the partition must then
      // delay, refill and blank as on a clock that never stops. In the
      // early variant valid samples resume with the first one that the
      // refill can pass.
      "delay_stopped", "delay_stopped_early": begin
        gated = 1'b1;
        from_reset("delay", 100);
        from_reset("pre", 20);
        from_reset("post", 30);
        from_reset("blank_max", 40);
        from_reset("pause", 10);
        stream(2, 300);
        stopped_at.push_back(720);
        apply(window_start(3), "delay", 40);
        stopped_at.push_back(window_start(3) + 1);
        if (name == "delay_stopped") begin
          awake_from.push_back(window_start(3) + 2);
          awake_to.push_back(window_start(3) + 41);
          stream(1001, 1300);
        end else begin
          stream(window_start(3) + 2, 1300);
        end
        apply(window_start(4), "delay", 60);
        combined(1100, 1159);
        blank_samples(1096 - 20, 1155 + 30);
        check_from = 200;
        last_cycle = 1500;
      end

      default: $fatal(1, "unknown case %s", name);
    endcase
  endtask

  // ==========================================================================
  // Expected read side on a clock that never stops
  // ==========================================================================
  // The out register of cycle t holds sample t - D - 1. A new D reaches its
  // register one cycle after the window start W that applies it, and the
  // out register then shows a gap of D cycles from cycle W + 2 on. The gap
  // after reset lasts D + 1 cycles, from cycle 2.
  logic [9:0] expect_v       [CYCLES];
  logic [9:0] expect_h       [CYCLES];
  logic       expect_valid   [CYCLES];
  logic       expect_blank   [CYCLES];
  logic       expect_pausing [CYCLES];
  int         expect_sample  [CYCLES];

  task automatic expect_outputs();
    int delay;
    int gap_to;
    int blank_left;
    int pause_left;
    int s;
    logic blank;
    delay      = delay_at[0];
    gap_to     = delay + 2;
    blank_left = blank_max_at[0];
    pause_left = 0;
    for (int t = 0; t < CYCLES; t++) begin
      expect_v[t]       = '0;
      expect_h[t]       = '0;
      expect_valid[t]   = 1'b0;
      expect_blank[t]   = 1'b0;
      expect_pausing[t] = 1'b0;
      expect_sample[t]  = -1;
    end
    for (int t = 2; t < CYCLES; t++) begin
      // Decision of cycle t - 1 for the out register of cycle t
      if ((t >= 4) && applied_at[t - 2] && (delay_at[t - 2] != delay)) begin
        delay  = delay_at[t - 2];
        gap_to = t + delay - 1;
      end
      expect_pausing[t - 1] = (pause_left != 0);
      if (t <= gap_to) begin
        blank = 1'b0;
      end else begin
        s     = t - delay - 1;
        blank = in_interval[s] && (pause_left == 0);
        expect_sample[t] = s;
        expect_valid[t]  = west_valid[s - 1];
        expect_v[t]      = blank ? 10'd0 : west_v[s - 1];
        expect_h[t]      = blank ? 10'd0 : west_h[s - 1];
        expect_blank[t]  = blank;
      end
      if (blank && (blank_max_at[t - 1] != 0) && (blank_left == 1)) begin
        blank_left = blank_max_at[t - 1];
        pause_left = pause_at[t - 1];
      end else begin
        blank_left = blank ? blank_left - 1 : blank_max_at[t - 1];
        if (pause_left != 0) pause_left--;
      end
    end
  endtask

  // det_out of cycle c compares the sum of the 16 powers up to sample c - 3
  // with THRESH times BG
  function automatic logic expect_detection(input int c, input int seed);
    longint sum = 0;
    for (int s = c - 18; s <= c - 3; s++) begin
      if ((s >= 1) && west_valid[s - 1]) begin
        sum += longint'($signed(west_v[s - 1])) ** 2 + longint'($signed(west_h[s - 1])) ** 2;
      end
    end
    return sum > longint'(thresh_at[c]) * longint'(seed);
  endfunction

  // ==========================================================================
  // Drive and check
  // ==========================================================================
  bit clocked [CYCLES];
  int stopped_due = 0;
  int busy_misses = 0;
  int det_seen = 0;
  int valid_unblanked = 0;
  int first_miss = -1;
  int last_miss = -1;

  always @(posedge clk) begin
    int now;
    int next;
    now  = cycle;
    next = cycle + 1;
    cycle <= next;

    // Partition edge of this posedge, and the gate terms
    if (next >= 0) clocked[next] = gated ? gate_latch : 1'b1;
    valid_last  <= rst_n && in_valid;
    det_history <= {det_history[2:0], det_comb};

    // West register, det_comb, time base and configuration of the next cycle
    if (next >= 0 && next < CYCLES) begin
      in_valid      <= west_valid[next];
      in_v          <= west_v[next];
      in_h          <= west_h[next];
      det_comb      <= comb_at[next];
      win_start     <= (next >= 2) && ((next - 2) % WINDOW == 0);
      win_tag       <= 2'((next - 2) / WINDOW);
      cfg_delay     <= 8'(delay_at[next]);
      cfg_pre       <= 8'(pre_at[next]);
      cfg_post      <= 8'(post_at[next]);
      cfg_thresh    <= 8'(thresh_at[next]);
      cfg_alpha     <= 4'(alpha_at[next]);
      cfg_seed      <= 16'(seed_at[next]);
      cfg_blank_max <= 12'(blank_max_at[next]);
      cfg_pause     <= 8'(pause_at[next]);
    end

    // Read side ports of the cycle that ends here
    if ((now >= check_from) && (now <= last_cycle)) begin
      if (!clocked[now]) begin
        if (expect_valid[now] || expect_blank[now]) begin
          stopped_due++;
          fail($sformatf("partition stopped with sample %0d due (valid %0b, blank %0b)",
                         expect_sample[now], expect_valid[now], expect_blank[now]));
        end
      end else begin
        if ((out_valid !== expect_valid[now]) || (out_blank !== expect_blank[now])
         || (out_v !== expect_v[now]) || (out_h !== expect_h[now])) begin
          if (first_miss < 0) first_miss = expect_sample[now];
          last_miss = expect_sample[now];
          if (expect_valid[now] && expect_blank[now] && !out_blank) valid_unblanked++;
          fail($sformatf("sample %0d: out_valid %0b out_blank %0b out_v %0d out_h %0d, expected %0b %0b %0d %0d",
                         expect_sample[now], out_valid, out_blank, $signed(out_v), $signed(out_h),
                         expect_valid[now], expect_blank[now],
                         $signed(expect_v[now]), $signed(expect_h[now])));
        end
        if ((now >= 1) && expect_pausing[now - 1] && (busy !== 1'b1)) begin
          busy_misses++;
          fail("busy low while a blank-limit pause is under way");
        end
      end
    end

    // det_out around each burst
    foreach (det_from[i]) begin
      if ((now >= det_from[i] - 4) && (now <= det_to[i] + 24) && clocked[now]) begin
        logic expected;
        expected = expect_detection(now, det_seed[i]);
        if (det_out) det_seen++;
        if (det_out !== expected) begin
          fail($sformatf("det_out %0b, expected %0b against BG %0d", det_out, expected, det_seed[i]));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", name)) $fatal(1, "no +case given");
    set_up();
    expect_outputs();
    cfg_delay     = 8'(delay_at[0]);
    cfg_pre       = 8'(pre_at[0]);
    cfg_post      = 8'(post_at[0]);
    cfg_thresh    = 8'(thresh_at[0]);
    cfg_alpha     = 4'(alpha_at[0]);
    cfg_seed      = 16'(seed_at[0]);
    cfg_blank_max = 12'(blank_max_at[0]);
    cfg_pause     = 8'(pause_at[0]);

    // The release copy of the sample reset rises in cycle 1
    wait (cycle == 1);
    @(negedge clk);
    rst_n = 1'b1;

    wait (cycle == last_cycle + 2);
    begin
      int edges = 0;
      for (int c = 0; c <= last_cycle; c++) edges += int'(clocked[c]);
      $display("case %s: %0d partition edges in %0d cycles, %0d det_out cycles seen",
               name, edges, last_cycle + 1, det_seen);
      $display("case %s: samples %0d to %0d differ, %0d valid samples left unblanked, %0d stopped with a sample due, busy low in %0d pause cycles",
               name, first_miss, last_miss, valid_unblanked, stopped_due, busy_misses);
      foreach (applied_at[c]) begin
        if (applied_at[c] && (c > 2)) $display("apply at cycle %0d, partition clocked at edge %0d: %0b",
                                                 c, c + 1, clocked[c + 1]);
      end
    end
    // The gated cases mean nothing if the partition never stopped
    foreach (stopped_at[i]) begin
      if (clocked[stopped_at[i]]) fail($sformatf("partition not stopped at edge %0d", stopped_at[i]));
    end
    foreach (awake_from[i]) begin
      for (int c = awake_from[i]; c <= awake_to[i]; c++) begin
        if (!clocked[c]) fail($sformatf("partition stopped at edge %0d of a refill", c));
      end
    end
    if (errors == 0) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL (%0d errors)", name, errors);
    end
    $finish;
  end

endmodule
