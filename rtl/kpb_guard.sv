// ----------------------------------------------------------------------------
// kpb_guard.sv
// Blank interval queue from combined detections
// ----------------------------------------------------------------------------

module kpb_guard (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_comb,
  input  logic [15:0] sample_index,
  input  logic [15:0] read_index,

  input  logic [7:0]  delay,
  input  logic [7:0]  pre,
  input  logic [7:0]  post,
  input  logic        clear,

  output logic        head_hit,
  output logic        guard_busy
);

  localparam int unsigned DEPTH = 4;

  logic             det_q;
  logic [2:0]       det_left;
  logic [7:0]       pre_limit;
  logic [15:0]      start_offset;
  logic [15:0]      end_offset;

  logic             run_valid;
  logic             run_open;
  logic [15:0]      run_start;
  logic [15:0]      run_end;
  logic [2:0]       run_reach;
  logic [DEPTH-1:0] run_earlier;
  logic             run_later;

  logic [15:0]      queue_start [DEPTH];
  logic [15:0]      queue_end   [DEPTH];
  logic [15:0]      last_end;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             head_active;

  logic             new_run;
  logic             merge;
  logic             push;
  logic             extend;

  // ==========================================================================
  // Detection input
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_q    <= 1'b0;
      det_left <= '0;
    end else begin
      det_q <= det_comb;
      if (det_q) begin
        det_left <= '1;
      end else if (det_left != '0) begin
        det_left <= det_left - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Guard offsets
  // ==========================================================================
  // det_q in cycle t refers to the sample that the input stage held in cycle
  // t - 5, which is sample_index - 5. PRE is limited to D - 8.
  assign pre_limit = delay - 8'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_offset <= '0;
      end_offset   <= '0;
    end else begin
      start_offset <= 16'((pre < pre_limit) ? pre : pre_limit) + 16'd5;
      end_offset   <= 16'(post) - 16'd5;
    end
  end

  // ==========================================================================
  // Run candidate
  // ==========================================================================
  // The candidate is compared with every queued interval a cycle ahead of
  // the queue update. A new run follows a cycle without a run, so in between
  // the queue can only lose its head, and a head that retires lies too far
  // behind the candidate to be joined. A continuing run compares its end
  // with the end of its own interval after the previous update, which is
  // the larger of the last end and the previous run end, or the previous
  // run end alone when that run was pushed, so the last end that a queue
  // clear leaves stale is never used.
  logic [15:0] candidate_start;
  logic [15:0] candidate_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_start <= '0;
      candidate_end   <= '0;
    end else begin
      candidate_start <= sample_index + 16'd1 - start_offset;
      candidate_end   <= sample_index + 16'd1 + end_offset;
    end
  end

  // Only the signs of these differences are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reach_lead [DEPTH];
  logic [15:0] start_lead [DEPTH];
  logic [15:0] end_lead;
  logic [15:0] end_step;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] reached;
  logic [DEPTH-1:0] earlier;
  logic [2:0]       reach_count;

  always_comb begin
    reach_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      reach_lead[i] = queue_end[i] + 16'd1 - candidate_start;
      start_lead[i] = candidate_start - queue_start[i];
      occupied[i]   = {1'b0, 2'(i) - head} < count;
      reached[i]    = occupied[i] && !reach_lead[i][15];
      earlier[i]    = start_lead[i][15];
      reach_count   = reach_count + 3'(reached[i]);
    end
  end

  assign end_lead = last_end - candidate_end;
  assign end_step = run_end - candidate_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_start   <= '0;
      run_end     <= '0;
      run_reach   <= '0;
      run_earlier <= '0;
      run_later   <= 1'b0;
    end else begin
      run_valid   <= det_q && !clear;
      run_start   <= candidate_start;
      run_end     <= candidate_end;
      run_reach   <= reach_count;
      run_earlier <= earlier;
      run_later   <= (end_lead[15] || push) && (end_step[15] || !run_valid);
    end
  end

  // ==========================================================================
  // Head compare
  // ==========================================================================
  // Every queued interval starts at least one sample ahead of the read index
  // and ends at or after it, and the read index advances by one each cycle.
  // Equality compares are therefore enough to enter and to retire the head.
  // All entries are compared and the head's result is picked.
  logic [DEPTH-1:0] start_hit;
  logic [DEPTH-1:0] end_hit;
  logic             head_valid;
  logic             head_done;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      start_hit[i] = (read_index == queue_start[i]);
      end_hit[i]   = (read_index == queue_end[i]);
    end
  end

  assign head_valid = (count != '0);
  assign head_hit   = head_valid && (head_active || start_hit[head]);
  assign head_done  = head_valid && end_hit[head];

  // ==========================================================================
  // Queue update
  // ==========================================================================
  // The queue is a ring of ordered, disjoint intervals, so a pop moves only
  // the head pointer. A new run that starts at or before the end plus one of
  // some queued intervals collapses all of them, from the first such
  // interval to the last, into that first entry, which takes the earlier of
  // the two starts, and frees the entries behind it. Because the run starts
  // ahead of the read index, a head already entered keeps its start. With
  // the queue full and nothing reached, the run extends the last interval.
  // A continuing run extends the end of the last interval, its own.
  logic [2:0]  span;
  logic [1:0]  last;
  logic [1:0]  target;
  logic [15:0] merged_start;
  logic [15:0] merged_end;

  assign new_run = run_valid && !run_open;
  assign merge   = new_run && ((run_reach != '0) || (count == 3'(DEPTH)));
  assign push    = new_run && !merge;
  assign extend  = run_valid && run_open;
  assign span    = (run_reach != '0) ? run_reach : 3'd1;
  assign last    = tail - 2'd1;
  assign target  = tail - span[1:0];

  assign merged_start = run_earlier[target] ? run_start : queue_start[target];
  assign merged_end   = run_later ? run_end : last_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_start[i] <= '0;
        queue_end[i]   <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (merge && (target == 2'(i))) begin
          queue_start[i] <= merged_start;
          queue_end[i]   <= merged_end;
        end else if (extend && (last == 2'(i))) begin
          queue_end[i]   <= merged_end;
        end else if (push && (tail == 2'(i))) begin
          queue_start[i] <= run_start;
          queue_end[i]   <= run_end;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_end    <= '0;
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      run_open    <= 1'b0;
      head_active <= 1'b0;
    end else if (clear) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      run_open    <= 1'b0;
      head_active <= 1'b0;
    end else begin
      if (merge || extend) begin
        last_end <= merged_end;
      end else if (push) begin
        last_end <= run_end;
      end
      head <= head + 2'(head_done);
      if (merge) begin
        tail  <= target + 2'd1;
        count <= count + 3'd1 - span - 3'(head_done);
      end else begin
        tail  <= tail + 2'(push);
        count <= count + 3'(push) - 3'(head_done);
      end
      run_open    <= run_valid;
      head_active <= !head_done && (head_active || head_hit);
    end
  end

  assign guard_busy = head_valid || det_q || (det_left != '0);

endmodule
