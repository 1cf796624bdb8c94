// ----------------------------------------------------------------------------
// kpb_window_sums.sv
// Window moments and cross-correlations
// ----------------------------------------------------------------------------

module kpb_window_sums #(
  parameter int NUM_LAGS = 5              // 3, 5 or 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [9:0]         v,          // read-side output, 0 when blanked or invalid
  input  logic signed [9:0]         h,
  input  logic                      valid,      // out_valid
  input  logic                      unblanked,  // out_valid && !out_blank
  input  logic                      first,      // first sample of a window
  output logic [8:0]                n,          // holding registers of the last closed window
  output logic [8:0]                n_valid,
  output logic signed [17:0]        v_s1,
  output logic        [26:0]        v_s2,
  output logic signed [35:0]        v_s3,
  output logic        [44:0]        v_s4,
  output logic signed [17:0]        h_s1,
  output logic        [26:0]        h_s2,
  output logic signed [35:0]        h_s3,
  output logic        [44:0]        h_s4,
  output logic signed [27:0]        corr [NUM_LAGS],   // lag k = i - (NUM_LAGS-1)/2, h k cycles before v
  output logic                      load        // holding registers just loaded
);
  localparam int L2 = (NUM_LAGS - 1) / 2;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LOAD_LAT = L2 + 4;  // cycles from the closing first to load
  /* verilator lint_on UNUSEDPARAM */
  localparam int VD = L2 + 3;        // v taps 0..L2+2
  localparam int HD = 2 * L2 + 3;    // h taps 0..2*L2+2
  localparam int FD = L2 + 3;        // flag taps

  // synthesis translate_off
  initial begin
    if (NUM_LAGS != 3 && NUM_LAGS != 5 && NUM_LAGS != 7)
      $fatal(1, "kpb_window_sums: NUM_LAGS must be 3, 5 or 7");
  end
  // synthesis translate_on

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Every sum is taken from one sample delayed by L2 cycles, so that h up to
  // L2 cycles after it is available. The sample in stage s (1 to 3) is at
  // tap L2 + s - 1, and its h neighbour at lag k is hd[L2 + s - 1 + k]. The
  // taps reset to 0, which makes h from before reset count as 0.
  logic signed [9:0] vd [VD];
  logic signed [9:0] hd [HD];
  logic [FD-1:0]     fd_first, fd_valid, fd_unbl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < VD; i++) vd[i] <= '0;
      for (int i = 0; i < HD; i++) hd[i] <= '0;
      fd_first <= '0;
      fd_valid <= '0;
      fd_unbl  <= '0;
    end else begin
      vd[0] <= v;
      hd[0] <= h;
      for (int i = 1; i < VD; i++) vd[i] <= vd[i-1];
      for (int i = 1; i < HD; i++) hd[i] <= hd[i-1];
      fd_first <= {fd_first[FD-2:0], first};
      fd_valid <= {fd_valid[FD-2:0], valid};
      fd_unbl  <= {fd_unbl[FD-2:0], unblanked};
    end
  end

  // ==========================================================================
  // Stage 1, x^2 in carry-save form
  // ==========================================================================
  // x^2 = y^2 + s*(2y + 1) with s the sign of x and y = x ^ {s}, which
  // needs only a 9-bit squarer.
  logic signed [9:0] x1 [2];
  assign x1[0] = vd[L2];
  assign x1[1] = hd[L2];

  logic [18:0] sq1s [2], sq1c [2];
  for (genvar p = 0; p < 2; p++) begin : g_s1
    logic        sg;
    logic [8:0]  y;
    logic [18:0] xr [1];
    assign sg = x1[p][9];
    assign y  = x1[p][8:0] ^ {9{sg}};
    assign xr[0] = sg ? {9'd0, y, 1'b1} : 19'd0;
    kpb_cssq #(.WI(9), .W(19), .NX(1)) u_sq (.u(y), .add(xr), .s(sq1s[p]), .c(sq1c[p]));
  end

  logic [18:0] r1_s [2], r1_c [2];
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        r1_s[p] <= '0;
        r1_c[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        r1_s[p] <= sq1s[p];
        r1_c[p] <= sq1c[p];
      end
    end
  end

  // ==========================================================================
  // Stage 2, x^2 resolved
  // ==========================================================================
  logic [18:0] r2_x2 [2];
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_x2[0] <= '0;
      r2_x2[1] <= '0;
    end else begin
      r2_x2[0] <= r1_s[0] + r1_c[0];
      r2_x2[1] <= r1_s[1] + r1_c[1];
    end
  end

  // The stage-3 samples are Booth-recoded one stage early to keep the
  // recoder off the product path. The v digits serve every lag of v*h.
  logic signed [9:0] x2s [2];
  assign x2s[0] = vd[L2+1];
  assign x2s[1] = hd[L2+1];

  logic [4:0] r2_one [2], r2_two [2], r2_neg [2];
  for (genvar p = 0; p < 2; p++) begin : g_enc
    logic [4:0] one, two, neg;
    kpb_booth_enc #(.WB(10), .SB(1'b1)) u_enc (.b(x2s[p]), .one(one), .two(two), .neg(neg));
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r2_one[p] <= '0;
        r2_two[p] <= '0;
        r2_neg[p] <= '0;
      end else begin
        r2_one[p] <= one;
        r2_two[p] <= two;
        r2_neg[p] <= neg;
      end
    end
  end

  // ==========================================================================
  // Stage 3, products and running sums
  // ==========================================================================
  // Sums wrap when a window runs longer than 256 cycles.
  logic f3_first, f3_valid, f3_unbl;
  assign f3_first = fd_first[L2+2];
  assign f3_valid = fd_valid[L2+2];
  assign f3_unbl  = fd_unbl[L2+2];

  logic signed [9:0] x3s [2];
  assign x3s[0] = vd[L2+2];
  assign x3s[1] = hd[L2+2];

  logic [17:0] r_s1 [2];
  logic [26:0] r_s2 [2];
  logic [35:0] r_s3 [2];
  logic [44:0] r_s4 [2];
  logic [27:0] r_c [NUM_LAGS];

  // Window start one cycle early, because each accumulator registers its
  // own copy.
  logic f2_first;
  assign f2_first = fd_first[L2+1];

  for (genvar p = 0; p < 2; p++) begin : g_acc
    // Sum of x
    logic [17:0] a1 [1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] fb1;
    logic [26:0] fb2;
    /* verilator lint_on UNUSEDSIGNAL */
    assign a1[0] = 18'(x3s[p]);
    kpb_segacc #(.W(18), .SEG(9), .NR(1)) u_s1 (
      .clk(clk), .rst_n(rst_n), .clr_pre(f2_first), .rows(a1), .fb(fb1), .res(r_s1[p]));
    // Sum of x^2
    logic [26:0] a2 [1];
    assign a2[0] = 27'(r2_x2[p]);
    kpb_segacc #(.W(27), .SEG(9), .NR(1)) u_s2 (
      .clk(clk), .rst_n(rst_n), .clr_pre(f2_first), .rows(a2), .fb(fb2), .res(r_s2[p]));
    // Sum of x^2 * x, folded into the product tree
    logic [35:0] fb3;
    logic [35:0] z3 [1];
    logic [35:0] a3 [2];
    assign z3[0] = fb3;
    kpb_csbooth #(.WA(19), .WB(10), .SA(1'b0), .SB(1'b1), .W(36), .NX(1)) u_cube (
      .a(r2_x2[p]), .one(r2_one[p]), .two(r2_two[p]), .neg(r2_neg[p]),
      .add(z3), .s(a3[0]), .c(a3[1]));
    kpb_segacc #(.W(36), .SEG(9), .NR(2), .FOLDED(1'b1)) u_s3 (
      .clk(clk), .rst_n(rst_n), .clr_pre(f2_first), .rows(a3), .fb(fb3), .res(r_s3[p]));
    // Sum of (x^2)^2, folded into the squarer
    logic [44:0] fb4;
    logic [44:0] z4 [1];
    logic [44:0] a4 [2];
    assign z4[0] = fb4;
    kpb_cssq #(.WI(19), .W(45), .NX(1)) u_quad (.u(r2_x2[p]), .add(z4), .s(a4[0]), .c(a4[1]));
    kpb_segacc #(.W(45), .SEG(9), .NR(2), .FOLDED(1'b1)) u_s4 (
      .clk(clk), .rst_n(rst_n), .clr_pre(f2_first), .rows(a4), .fb(fb4), .res(r_s4[p]));
  end

  for (genvar i = 0; i < NUM_LAGS; i++) begin : g_corr
    // Lag k = i - L2 takes h from tap i + 2, across window boundaries.
    logic [27:0] fbc;
    logic [27:0] z [1];
    logic [27:0] ac [2];
    assign z[0] = fbc;
    kpb_csbooth #(.WA(10), .WB(10), .SA(1'b1), .SB(1'b1), .W(28), .NX(1)) u_vh (
      .a(hd[i+2]), .one(r2_one[0]), .two(r2_two[0]), .neg(r2_neg[0]),
      .add(z), .s(ac[0]), .c(ac[1]));
    kpb_segacc #(.W(28), .SEG(8), .NR(2), .FOLDED(1'b1)) u_acc (
      .clk(clk), .rst_n(rst_n), .clr_pre(f2_first), .rows(ac), .fb(fbc), .res(r_c[i]));
  end

  // Sample counts
  logic [8:0] a_n, a_nv;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_n  <= '0;
      a_nv <= '0;
    end else begin
      a_n  <= (f3_first ? 9'd0 : a_n)  + 9'(f3_unbl);
      a_nv <= (f3_first ? 9'd0 : a_nv) + 9'(f3_valid);
    end
  end

  // Holding-register enables, one copy each for counts and v, h, corr
  logic [2:0] hold_en;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold_en <= '0;
    else        hold_en <= {3{f2_first}};
  end

  // Holding registers
  // Reset acts as a window start. The first `first` after reset closes the
  // cycles since reset, or an empty window in the first cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n       <= '0;
      n_valid <= '0;
      v_s1    <= '0;
      v_s2    <= '0;
      v_s3    <= '0;
      v_s4    <= '0;
      h_s1    <= '0;
      h_s2    <= '0;
      h_s3    <= '0;
      h_s4    <= '0;
      for (int i = 0; i < NUM_LAGS; i++) corr[i] <= '0;
      load    <= 1'b0;
    end else begin
      load <= f3_first;
      if (hold_en[0]) begin
        n       <= a_n;
        n_valid <= a_nv;
        v_s1    <= r_s1[0];
        v_s2    <= r_s2[0];
        v_s3    <= r_s3[0];
        v_s4    <= r_s4[0];
      end
      if (hold_en[1]) begin
        h_s1    <= r_s1[1];
        h_s2    <= r_s2[1];
        h_s3    <= r_s3[1];
        h_s4    <= r_s4[1];
      end
      if (hold_en[2]) begin
        for (int i = 0; i < NUM_LAGS; i++) corr[i] <= r_c[i];
      end
    end
  end
endmodule
