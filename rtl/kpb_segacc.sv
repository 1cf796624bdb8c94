// ----------------------------------------------------------------------------
// kpb_segacc.sv
// Running sum in segments with saved carries
// ----------------------------------------------------------------------------

module kpb_segacc #(
  parameter int W      = 45,
  parameter int SEG    = 8,
  parameter int NR     = 1,
  parameter bit FOLDED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clr_pre,
  input  logic [W-1:0] rows [NR],
  output logic [W-1:0] fb,
  output logic [W-1:0] res
);
  localparam int NS = (W + SEG - 1) / SEG;

  function automatic int seg_lo(input int i);
    return i * SEG;
  endfunction
  function automatic int seg_w(input int i);
    return ((i + 1) * SEG > W) ? W - i * SEG : SEG;
  endfunction

  // clr_pre is registered here to keep the fanout of the window start
  // small. The sum restarts from the rows of the cycle after clr_pre.
  logic          clr;
  logic [W-1:0]  acc;
  logic [NS-1:0] cs;        // saved carry into each segment, cs[0] is 0

  assign fb = clr ? '0 : acc;

  // Segment update
  // With FOLDED the caller has already compressed its addends and fb into
  // rows[0] and rows[1].
  logic [W-1:0] ts, tc;
  if (FOLDED) begin : g_folded
    assign ts = rows[0];
    assign tc = (NR > 1) ? rows[NR > 1 ? 1 : 0] : '0;
  end else begin : g_tree
    logic [W-1:0] trow [NR+1];
    for (genvar r = 0; r < NR; r++) begin : g_r
      assign trow[r] = rows[r];
    end
    assign trow[NR] = fb;
    kpb_csa_tree #(.W(W), .NR(NR + 1)) u_tree (.rows(trow), .s(ts), .c(tc));
  end

  logic [W-1:0]  acc_n;
  logic [NS-1:0] cs_n;
  assign cs_n[0] = 1'b0;
  for (genvar i = 0; i < NS; i++) begin : g_seg
    localparam int LO = seg_lo(i);
    localparam int SW = seg_w(i);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SW:0] t;             // top segment carry dropped, modulo 2^W
    /* verilator lint_on UNUSEDSIGNAL */
    assign t = {1'b0, ts[LO +: SW]} + {1'b0, tc[LO +: SW]} + (SW + 1)'(cs[i] & !clr);
    assign acc_n[LO +: SW] = t[SW-1:0];
    if (i + 1 < NS) begin : g_c
      assign cs_n[i+1] = t[SW];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr <= 1'b0;
      acc <= '0;
      cs  <= '0;
    end else begin
      clr <= clr_pre;
      acc <= acc_n;
      cs  <= cs_n;
    end
  end

  // Resolve
  // res is the sum before this cycle's update. A segment plus its saved
  // carry generates a carry at 2^SW and propagates one at 2^SW - 1, and the
  // carry into each segment is looked ahead over all lower segments.
  logic [NS-1:0] gen, prp;
  for (genvar i = 0; i < NS; i++) begin : g_gp
    localparam int LO = seg_lo(i);
    localparam int SW = seg_w(i);
    logic all1, all1m1;
    assign all1   = &acc[LO +: SW];
    assign all1m1 = (SW == 1) ? !acc[LO] : ((&acc[LO+1 +: (SW > 1 ? SW - 1 : 1)]) & !acc[LO]);
    assign gen[i] = all1 & cs[i];
    assign prp[i] = (all1 & !cs[i]) | (all1m1 & cs[i]);
  end

  for (genvar i = 0; i < NS; i++) begin : g_res
    localparam int LO = seg_lo(i);
    localparam int SW = seg_w(i);
    logic cp;
    always_comb begin
      cp = 1'b0;
      for (int j = 0; j < NS; j++) begin
        logic term;
        term = gen[j] && (j < i);
        for (int l = 0; l < NS; l++)
          if (l > j && l < i) term = term & prp[l];
        cp = cp | term;
      end
    end
    // Both increments are precomputed to keep res a short path.
    logic [SW-1:0] r0, r1;
    assign r0 = acc[LO +: SW] + SW'(cs[i]);
    assign r1 = acc[LO +: SW] + SW'(cs[i]) + SW'(1);
    assign res[LO +: SW] = cp ? r1 : r0;
  end
endmodule
