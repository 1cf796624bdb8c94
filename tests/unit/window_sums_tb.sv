// ----------------------------------------------------------------------------
// window_sums_tb.sv
// Unit testbench for kpb_window_sums
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps
module window_sums_tb #(
  parameter int NUM_LAGS = 5,
  parameter int CYCLES   = 60000,
  parameter int SEED     = 1          // overridden by +seed=N
);
  localparam int L2 = (NUM_LAGS - 1) / 2;
  localparam int LOAD_LAT = L2 + 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic signed [9:0] v = '0, h = '0;
  logic              valid = 1'b0, unblanked = 1'b0, first = 1'b0;
  logic [8:0]        n, n_valid;
  logic signed [17:0] v_s1, h_s1;
  logic        [26:0] v_s2, h_s2;
  logic signed [35:0] v_s3, h_s3;
  logic        [44:0] v_s4, h_s4;
  logic signed [27:0] corr [NUM_LAGS];
  logic              load;

  kpb_window_sums #(.NUM_LAGS(NUM_LAGS)) dut (.*);

  always #3.676 clk = ~clk;

  // Recorded stream, indexed by cycle. The inputs of cycle c are taken at
  // the edge that ends cycle c.
  int   rv [CYCLES], rh [CYCLES];
  bit   rval [CYCLES], runb [CYCLES];
  int   epoch;        // first cycle after the last reset release

  // Closed windows awaiting load
  int   pend_ws [$], pend_we [$], pend_due [$];
  int   ws;

  // Outputs at the last load
  logic [511:0] held;
  logic         have_held;
  int   nload, nfail, nshort, nlong, nchk, nreset;

  function automatic logic [511:0] outs();
    logic [511:0] o;
    o = {n, n_valid, v_s1, v_s2, v_s3, v_s4, h_s1, h_s2, h_s3, h_s4};
    for (int i = 0; i < NUM_LAGS; i++) o = (o << 28) | 512'(unsigned'(corr[i]));
    return o;
  endfunction

  function automatic int hat(int t);
    return (t < epoch) ? 0 : rh[t];
  endfunction

  task automatic check_window(int w_ws, int w_we, int w_due, int t);
    longint s1 [2], s2 [2], s3 [2], s4 [2], cr [NUM_LAGS];
    int nn, nv;
    longint x;
    nn = 0; nv = 0;
    for (int p = 0; p < 2; p++) begin s1[p] = 0; s2[p] = 0; s3[p] = 0; s4[p] = 0; end
    for (int i = 0; i < NUM_LAGS; i++) cr[i] = 0;
    for (int c = w_ws; c <= w_we; c++) begin
      for (int p = 0; p < 2; p++) begin
        x = (p == 0) ? rv[c] : rh[c];
        s1[p] += x; s2[p] += x * x; s3[p] += x * x * x; s4[p] += x * x * x * x;
      end
      nn += int'(runb[c]);
      nv += int'(rval[c]);
      for (int i = 0; i < NUM_LAGS; i++) cr[i] += longint'(rv[c]) * longint'(hat(c - (i - L2)));
    end
    if (t != w_due) begin
      $display("FAIL load at cycle %0d, expected at %0d", t, w_due);
      nfail++;
    end
    if (n !== 9'(nn) || n_valid !== 9'(nv) ||
        v_s1 !== 18'(s1[0]) || v_s2 !== 27'(s2[0]) || v_s3 !== 36'(s3[0]) || v_s4 !== 45'(s4[0]) ||
        h_s1 !== 18'(s1[1]) || h_s2 !== 27'(s2[1]) || h_s3 !== 36'(s3[1]) || h_s4 !== 45'(s4[1])) begin
      $display("FAIL window %0d..%0d: n %0d/%0d nv %0d/%0d v %0d %0d %0d %0d / %0d %0d %0d %0d h %0d %0d %0d %0d / %0d %0d %0d %0d",
               w_ws, w_we, n, nn, n_valid, nv, v_s1, v_s2, v_s3, v_s4, 18'(s1[0]), s2[0], s3[0], s4[0],
               h_s1, h_s2, h_s3, h_s4, s1[1], s2[1], s3[1], s4[1]);
      nfail++;
    end
    for (int i = 0; i < NUM_LAGS; i++) begin
      if (corr[i] !== 28'(cr[i])) begin
        $display("FAIL window %0d..%0d: corr[%0d] %0d expected %0d", w_ws, w_we, i, corr[i], cr[i]);
        nfail++;
      end
    end
    if (w_we - w_ws + 1 < 256) nshort++;
    if (w_we - w_ws + 1 > 256) nlong++;
    nchk++;
  endtask

  // Stimulus state
  int  phase;       // cycles until the next periodic first
  int  blank_run, inval_run;
  bit  dirty;       // nonzero values on blanked cycles in this phase
  int  rst_at;

  function automatic int rsample();
    int r;
    r = $urandom_range(0, 99);
    if (r < 10) return -512;
    if (r < 20) return 511;
    if (r < 30) return 0;
    if (r < 45) return int'($urandom_range(0, 8)) - 4;
    return int'($urandom_range(0, 1023)) - 512;
  endfunction

  initial begin
    begin
      int sd;
      if (!$value$plusargs("seed=%d", sd)) sd = SEED;
      void'($urandom(sd));
      $display("window_sums_tb: seed %0d", sd);
    end
    nload = 0; nfail = 0; nshort = 0; nlong = 0; nchk = 0; nreset = 0;
    have_held = 1'b0;
    rst_at = CYCLES / 6 + int'($urandom_range(0, 1000));
    repeat (3) @(negedge clk);
    epoch = 0;
    ws = 0;
    phase = int'($urandom_range(0, 255));
    blank_run = 0;
    inval_run = 0;
    dirty = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      // Reset in mid-run, 4 to 10 cycles
      if (c == rst_at) begin
        int len;
        len = int'($urandom_range(4, 10));
        rst_n = 1'b0;
        first = 1'b0;
        for (int k = 0; k < len; k++) begin
          @(negedge clk);
          if (load !== 1'b0) begin $display("FAIL load during reset"); nfail++; end
        end
        pend_ws.delete();
        pend_we.delete();
        pend_due.delete();
        have_held = 1'b0;
        epoch = c;
        ws = c;
        blank_run = 0;
        inval_run = 0;
        nreset++;
      end
      if (c == 0 || c == rst_at) rst_n = 1'b1;
      if (c == rst_at) rst_at = c + CYCLES / 6 + int'($urandom_range(0, 1000));
      // Output checks
      if (load === 1'b1) begin
        if (pend_ws.size() == 0) begin
          $display("FAIL unexpected load at cycle %0d", c);
          nfail++;
        end else begin
          check_window(pend_ws.pop_front(), pend_we.pop_front(), pend_due.pop_front(), c);
        end
        held = outs();
        have_held = 1'b1;
        nload++;
      end else if (load !== 1'b0) begin
        $display("FAIL load is %b at cycle %0d", load, c);
        nfail++;
      end else if (have_held && outs() !== held) begin
        $display("FAIL holding registers changed without load at cycle %0d", c);
        nfail++;
        held = outs();
      end
      if (pend_ws.size() != 0 && pend_due[0] < c) begin
        $display("FAIL missing load for window %0d..%0d (due %0d)", pend_ws[0], pend_we[0], pend_due[0]);
        nfail++;
        void'(pend_ws.pop_front());
        void'(pend_we.pop_front());
        void'(pend_due.pop_front());
      end
      // Inputs
      if (c % 5000 == 0) dirty = ($urandom_range(0, 3) == 0);
      if (inval_run > 0) inval_run--;
      else if ($urandom_range(0, 99) == 0) inval_run = int'($urandom_range(1, 40));
      if (blank_run > 0) blank_run--;
      else if ($urandom_range(0, 59) == 0) blank_run = int'($urandom_range(1, 120));
      valid = (inval_run == 0) && ($urandom_range(0, 49) != 0);
      if (c - epoch < 8) valid = 1'b1;
      unblanked = valid && (blank_run == 0);
      if (unblanked || dirty) begin
        v = 10'(rsample());
        h = 10'(rsample());
      end else begin
        v = '0;
        h = '0;
      end
      // first every 256 cycles, with resynchronizations
      if (phase == 0) begin
        first = 1'b1;
        case ($urandom_range(0, 39))
          0, 1:    phase = int'($urandom_range(0, 255));   // early
          2:       phase = 255 + int'($urandom_range(1, 40)); // late
          3:       phase = 0;                              // back to back
          4:       phase = int'($urandom_range(0, 3));
          default: phase = 255;
        endcase
      end else begin
        first = 1'b0;
        phase--;
      end
      rv[c] = int'(v);
      rh[c] = int'(h);
      rval[c] = valid;
      runb[c] = unblanked;
      if (first) begin
        // Window may be empty
        pend_ws.push_back(ws);
        pend_we.push_back(c - 1);
        pend_due.push_back(c + LOAD_LAT);
        ws = c;
      end
    end
    $display("window_sums_tb NUM_LAGS=%0d: %0d cycles, %0d resets, %0d loads checked (%0d short, %0d long windows)",
             NUM_LAGS, CYCLES, nreset, nchk, nshort, nlong);
    $display("window_sums L%0d: %0d passed, %0d failed", NUM_LAGS, nchk - (nfail > nchk ? nchk : nfail), nfail);
    if (nfail != 0 || nchk < 100) $fatal(1, "window_sums_tb FAILED");
    $finish;
  end
endmodule
