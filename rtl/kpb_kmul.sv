// kpb_kmul: combinational 18x18 limb multiplier for the kurtosis engine.
//
// Computes  t = (-1)^sub * A * B * 2^SH   (mod 2^W)
// and returns it in carry-save form (s + c == t mod 2^W), so that no long
// carry chain sits in the multiplier stage.
//
//   A = sa ? signed(a) : unsigned(a)     (bit 17 has weight -2^17 when signed)
//   B = sb ? signed(b) : unsigned(b)
//   SH = {0, 1, 2, 12}[sh]
//
// A and B are extended to 19-bit signed values and multiplied by a radix-4
// Booth array (kpb_booth_enc, kpb_csbooth: 10 partial-product rows and a
// constant row). With sub every Booth digit is negated (A*(-B) = -A*B). The
// result is then shifted by SH.
module kpb_kmul #(
  parameter int W = 54
) (
  input  logic [17:0]  a,
  input  logic [17:0]  b,
  input  logic         sa,
  input  logic         sb,
  input  logic         sub,
  input  logic [1:0]   sh,
  output logic [W-1:0] s,
  output logic [W-1:0] c
);
  logic [18:0] ax, bx;
  assign ax = {sa & a[17], a};
  assign bx = {sb & b[17], b};

  logic [9:0] one, two, neg;
  kpb_booth_enc #(.WB(19), .SB(1'b1)) u_enc (.b(bx), .one(one), .two(two), .neg(neg));

  logic [W-1:0] none [1];
  assign none[0] = '0;

  logic [W-1:0] s0, c0;
  kpb_csbooth #(.WA(19), .WB(19), .SA(1'b1), .SB(1'b1), .W(W), .NX(0)) u_mul (
    .a(ax), .one(one), .two(two), .neg(neg ^ {10{sub}}), .add(none), .s(s0), .c(c0));

  always_comb begin
    unique case (sh)
      2'd0:    begin s = s0;       c = c0;       end
      2'd1:    begin s = s0 << 1;  c = c0 << 1;  end
      2'd2:    begin s = s0 << 2;  c = c0 << 2;  end
      default: begin s = s0 << 12; c = c0 << 12; end
    endcase
  end
endmodule
