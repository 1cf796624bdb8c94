// ----------------------------------------------------------------------------
// kpb_csbooth.sv
// Radix-4 Booth multiplier with carry-save output
// ----------------------------------------------------------------------------

module kpb_csbooth #(
  parameter int WA = 19,
  parameter int WB = 10,
  parameter bit SA = 1'b0,
  parameter bit SB = 1'b1,
  parameter int W  = 36,
  parameter int NX = 0,
  localparam int ND = SB ? (WB + 1) / 2 : (WB + 2) / 2   // Booth digits
) (
  input  logic [WA-1:0] a,
  // B arrives as digits from kpb_booth_enc, which lets the caller register
  // the recoding ahead of the multiplier.
  input  logic [ND-1:0] one,          // digit k is +-1
  input  logic [ND-1:0] two,          // digit k is +-2
  input  logic [ND-1:0] neg,          // digit k is negative or -0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [W-1:0]  add [NX > 0 ? NX : 1],   // unused when NX == 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [W-1:0]  s,
  output logic [W-1:0]  c
);
  localparam int WAE = WA + 1;                          // A as a signed value

  // Every row has its sign bit inverted. This constant subtracts the
  // 2^(WAE + 2k) that the inversions add.
  function automatic logic [W-1:0] kconst();
    logic [W-1:0] acc;
    acc = '0;
    for (int k = 0; k < ND; k++)
      if (WAE + 2 * k < W) acc = acc - (W'(1) << (WAE + 2 * k));
    return acc;
  endfunction
  localparam logic [W-1:0] KC = kconst();

  logic [WAE-1:0] ax;                 // A extended by one bit
  assign ax = {SA ? a[WA-1] : 1'b0, a};

  // Partial products, one's complement when negative
  logic [WAE:0]  pp [ND];
  for (genvar k = 0; k < ND; k++) begin : g_dig
    logic [WAE:0] m;
    assign m = ({WAE+1{one[k]}} & {ax[WAE-1], ax}) | ({WAE+1{two[k]}} & {ax, 1'b0});
    assign pp[k] = m ^ {WAE+1{neg[k]}};
  end

  localparam int NR = ND + 1 + NX;
  logic [W-1:0] rows [NR];
  for (genvar k = 0; k < ND; k++) begin : g_row
    logic [W-1:0] r;
    if (k == 0) begin : g_first
      assign r = W'({!pp[k][WAE], pp[k][WAE-1:0]});
    end else begin : g_next
      // The +1 that completes the negation of row k-1 is placed in the free
      // bit 2k-2 below row k.
      assign r = (W'({!pp[k][WAE], pp[k][WAE-1:0]}) << (2 * k)) | (W'(neg[k-1]) << (2 * k - 2));
    end
    assign rows[k] = r;
  end

  // The +1 of the last row goes into the constant row, which is zero below
  // bit WAE.
  logic [W-1:0] krow;
  always_comb begin
    krow = KC;
    krow[2*ND-2] = neg[ND-1];
  end
  assign rows[ND] = krow;
  for (genvar x = 0; x < NX; x++) begin : g_add
    assign rows[ND + 1 + x] = add[x];
  end

  kpb_csa_tree #(.W(W), .NR(NR)) u_tree (.rows(rows), .s(s), .c(c));

  // synthesis translate_off
  initial begin
    if (2 * ND - 2 >= WAE) $fatal(1, "kpb_csbooth: last negate bit collides with the constant");
  end
  // synthesis translate_on
endmodule
