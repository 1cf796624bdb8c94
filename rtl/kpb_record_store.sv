// ----------------------------------------------------------------------------
// kpb_record_store.sv
// Window records, kurtosis test, neighbour rule and release
// ----------------------------------------------------------------------------

module kpb_record_store #(
  parameter int NUM_LAGS = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               closed,
  input  logic               closed_open,
  input  logic               closed_ok,
  input  logic [1:0]         closed_tag,

  input  logic               load,
  input  logic [8:0]         n,
  input  logic [8:0]         n_valid,
  input  logic signed [17:0] v_s1,
  input  logic [26:0]        v_s2,
  input  logic signed [35:0] v_s3,
  input  logic [44:0]        v_s4,
  input  logic signed [17:0] h_s1,
  input  logic [26:0]        h_s2,
  input  logic signed [35:0] h_s3,
  input  logic [44:0]        h_s4,
  input  logic signed [27:0] corr [NUM_LAGS],

  input  logic [15:0]        k_lo,
  input  logic [15:0]        k_hi,
  input  logic [15:0]        a_min,
  input  logic [8:0]         n_min,

  output logic               rec_valid,
  output logic [1:0]         rec_tag,
  output logic [3:0]         rec_index,
  output logic [63:0]        rec_data,

  output logic               released_event,
  output logic [1:0]         dropped_events,
  output logic               store_busy
);

  // ==========================================================================
  // Record words
  // ==========================================================================
  logic [63:0] words [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      words[i] = '0;
    end
    words[0] = {16'd1, 24'(n_valid), 24'(n)};
    words[1] = 64'(v_s1);
    words[2] = 64'(v_s2);
    words[3] = 64'(v_s3);
    words[4] = 64'(v_s4);
    words[5] = 64'(h_s1);
    words[6] = 64'(h_s2);
    words[7] = 64'(h_s3);
    words[8] = 64'(h_s4);
    for (int i = 0; i < NUM_LAGS; i++) begin
      words[9+i] = 64'(corr[i]);
    end
  end

  // ==========================================================================
  // Window close
  // ==========================================================================
  logic       wait_load;
  logic        write_active;
  logic [3:0]  write_index;
  logic [15:0] write_select;
  logic [1:0] write_tag;
  logic       test_start;
  logic       test_active;
  logic       test_done;
  logic       test_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_load    <= 1'b0;
      write_tag    <= '0;
      test_start   <= 1'b0;
      test_active  <= 1'b0;
    end else begin
      wait_load  <= !load && (wait_load || (closed && closed_ok));
      test_start <= load && closed_ok;
      if (load && closed_ok) begin
        write_tag   <= closed_tag;
        test_active <= 1'b1;
      end else if (test_done) begin
        test_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Kurtosis test
  // ==========================================================================
  kpb_kurtosis u_kurtosis (
    .clk   (clk),
    .rst_n (rst_n),
    .start (test_start),
    .n     (n),
    .v_s1  (v_s1),
    .v_s2  (v_s2),
    .v_s3  (v_s3),
    .v_s4  (v_s4),
    .h_s1  (h_s1),
    .h_s2  (h_s2),
    .h_s3  (h_s3),
    .h_s4  (h_s4),
    .k_lo  (k_lo),
    .k_hi  (k_hi),
    .a_min (a_min),
    .n_min (n_min),
    .done  (test_done),
    .pass  (test_pass)
  );

  // ==========================================================================
  // Neighbour rule
  // ==========================================================================
  // Every window that closes gets one decision. A window that fails its own
  // test, or closes incomplete, is dropped at once. A window that passes waits
  // for the result of the next window.
  logic       event_now;
  logic       event_pass;
  logic       release_now;
  logic       drop_pending;
  logic       drop_current;
  logic       drop_incomplete;
  logic       pend_valid;
  logic       pend_prev_pass;
  logic [1:0] pend_tag;
  logic       last_pass;

  assign event_now       = test_done || (load && !closed_ok);
  assign event_pass      = test_done && test_pass;
  assign release_now     = event_now && pend_valid && pend_prev_pass && event_pass;
  assign drop_pending    = event_now && pend_valid && !(pend_prev_pass && event_pass);
  assign drop_current    = test_done && !test_pass;
  assign drop_incomplete = load && !closed_ok && closed_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid     <= 1'b0;
      pend_prev_pass <= 1'b0;
      pend_tag       <= '0;
      last_pass      <= 1'b0;
      released_event <= 1'b0;
      dropped_events <= '0;
    end else begin
      if (event_now) begin
        pend_valid     <= event_pass;
        pend_prev_pass <= last_pass;
        pend_tag       <= write_tag;
        last_pass      <= event_pass;
      end
      released_event <= release_now;
      dropped_events <= 2'(drop_pending) + 2'(drop_current || drop_incomplete);
    end
  end

  // ==========================================================================
  // Write and release sequencers
  // ==========================================================================
  logic       release_active;
  logic       release_wait;
  logic [1:0] release_tag;
  logic [3:0] release_index;
  logic       read_issue;

  assign read_issue = release_active && !write_active && !release_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active   <= 1'b0;
      write_index    <= '0;
      write_select   <= '0;
      release_active <= 1'b0;
      release_wait   <= 1'b0;
      release_tag    <= '0;
      release_index  <= '0;
    end else begin
      if (load && closed_ok) begin
        write_active <= 1'b1;
        write_index  <= '0;
        write_select <= 16'd1;
      end else if (write_active) begin
        write_active <= !write_select[15];
        write_index  <= write_index + 4'd1;
        write_select <= {write_select[14:0], 1'b0};
      end

      if (release_now) begin
        release_active <= 1'b1;
        release_wait   <= 1'b0;
        release_tag    <= pend_tag;
        release_index  <= '0;
      end else if (read_issue) begin
        release_active <= (release_index != 4'd15);
        release_wait   <= 1'b1;
        release_index  <= release_index + 4'd1;
      end else begin
        release_wait <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [5:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] read_data;
  logic [63:0] write_word;

  // The word is picked with a one-hot select to keep the mux shallow.
  always_comb begin
    write_word = '0;
    for (int i = 0; i < 16; i++) begin
      write_word = write_word | (words[i] & {64{write_select[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_read    <= 1'b0;
      memory_address <= '0;
      memory_data    <= '0;
    end else begin
      memory_enable <= write_active || read_issue;
      memory_write  <= write_active;
      memory_read   <= read_issue;
      if (write_active) begin
        memory_address <= {write_tag, write_index};
        memory_data    <= write_word;
      end else begin
        memory_address <= {release_tag, release_index};
      end
    end
  end

  kpb_sram_1p_64x64 u_sram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (memory_write),
    .read_enable   (memory_read),
    .address       (memory_address),
    .write_data    (memory_data),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Record bus
  // ==========================================================================
  // rec_data takes the macro output in every cycle. The macro holds its last
  // read word while it writes or idles, so no enable is needed.
  logic       read_due;
  logic [1:0] due_tag;
  logic [3:0] due_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due  <= 1'b0;
      due_tag   <= '0;
      due_index <= '0;
      rec_valid <= 1'b0;
      rec_tag   <= '0;
      rec_index <= '0;
      rec_data  <= '0;
    end else begin
      read_due  <= memory_read;
      due_tag   <= memory_address[5:4];
      due_index <= memory_address[3:0];
      rec_valid <= read_due;
      rec_tag   <= due_tag;
      rec_index <= due_index;
      rec_data  <= read_data;
    end
  end

  assign store_busy = wait_load || write_active || test_active || pend_valid
                   || release_active || memory_read || read_due;

endmodule
