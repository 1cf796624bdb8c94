// ----------------------------------------------------------------------------
// kpb_kmul.sv
// 18x18 limb multiplier with carry-save output
// ----------------------------------------------------------------------------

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
  // 19-bit signed operands
  logic [18:0] ax, bx;
  assign ax = {sa & a[17], a};
  assign bx = {sb & b[17], b};

  logic [9:0] one, two, neg;
  kpb_booth_enc #(.WB(19), .SB(1'b1)) u_enc (.b(bx), .one(one), .two(two), .neg(neg));

  logic [W-1:0] none [1];
  assign none[0] = '0;

  // Inverting the sign of every Booth digit negates the product, which
  // gives the subtract at no cost.
  logic [W-1:0] s0, c0;
  kpb_csbooth #(.WA(19), .WB(19), .SA(1'b1), .SB(1'b1), .W(W), .NX(0)) u_mul (
    .a(ax), .one(one), .two(two), .neg(neg ^ {10{sub}}), .add(none), .s(s0), .c(c0));

  // sh = 3 shifts by 12 for the factor 4096 of the kurtosis bounds.
  always_comb begin
    unique case (sh)
      2'd0:    begin s = s0;       c = c0;       end
      2'd1:    begin s = s0 << 1;  c = c0 << 1;  end
      2'd2:    begin s = s0 << 2;  c = c0 << 2;  end
      default: begin s = s0 << 12; c = c0 << 12; end
    endcase
  end
endmodule
