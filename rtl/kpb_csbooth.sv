// kpb_csbooth: exact radix-4 Booth multiplier with carry-save output and
// optional addend rows:  s + c == A*B + sum(add)  (mod 2^W)
// A is WA bits, B is WB bits, each signed (two's complement) when SA / SB.
// B is recoded into ND digits d_k in {-2..2} (B = sum d_k*4^k); each partial
// product d_k*A is a row of WA+2 bits (one's complement when negative, with
// its +1 in the free low bits of the next row), its sign bit inverted, and a
// constant row corrects the inverted sign bits. ND rows + 1 + NX enter the
// tree: for a 10-bit B that is 6 + NX rows instead of 11 + NX for an AND
// array.
//
// The recoding of B (kpb_booth_enc) is a separate module so that it can be
// registered ahead of the multiplier: ports one/two/neg are its digits.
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
  input  logic [ND-1:0] one,          // digit k is +-1
  input  logic [ND-1:0] two,          // digit k is +-2
  input  logic [ND-1:0] neg,          // digit k is negative (or -0)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [W-1:0]  add [NX > 0 ? NX : 1],   // unused when NX == 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [W-1:0]  s,
  output logic [W-1:0]  c
);
  localparam int WAE = WA + 1;                          // A as a signed value

  // constant: -sum_k 2^(WAE + 2k) (sign bit of each row inverted)
  function automatic logic [W-1:0] kconst();
    logic [W-1:0] acc;
    acc = '0;
    for (int k = 0; k < ND; k++)
      if (WAE + 2 * k < W) acc = acc - (W'(1) << (WAE + 2 * k));
    return acc;
  endfunction
  localparam logic [W-1:0] KC = kconst();

  logic [WAE-1:0] ax;                 // A sign- or zero-extended by one bit
  assign ax = {SA ? a[WA-1] : 1'b0, a};

  logic [WAE:0]  pp [ND];             // WAE+1 bits: d_k*A in one's complement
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
      // the +1 of row k-1 sits in the free bit 2k-2 below row k
      assign r = (W'({!pp[k][WAE], pp[k][WAE-1:0]}) << (2 * k)) | (W'(neg[k-1]) << (2 * k - 2));
    end
    assign rows[k] = r;
  end
  logic [W-1:0] krow;
  always_comb begin
    krow = KC;
    krow[2*ND-2] = neg[ND-1];         // KC is 0 below bit WAE > 2*ND-2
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

