// ----------------------------------------------------------------------------
// kpb_booth_enc.sv
// Radix-4 Booth recoder
// ----------------------------------------------------------------------------

module kpb_booth_enc #(
  parameter int WB = 10,
  parameter bit SB = 1'b1,
  localparam int ND = SB ? (WB + 1) / 2 : (WB + 2) / 2
) (
  input  logic [WB-1:0] b,
  output logic [ND-1:0] one,
  output logic [ND-1:0] two,
  output logic [ND-1:0] neg
);
  localparam int WBE = 2 * ND;
  logic [WBE:0] bx;                   // B extended, one zero below bit 0
  assign bx = {{(WBE - WB){SB ? b[WB-1] : 1'b0}}, b, 1'b0};
  for (genvar k = 0; k < ND; k++) begin : g_dig
    logic b0, b1, b2;
    assign b0 = bx[2*k];              // B bit 2k-1
    assign b1 = bx[2*k+1];            // B bit 2k
    assign b2 = bx[2*k+2];            // B bit 2k+1
    assign one[k] = b1 ^ b0;
    assign two[k] = (b2 & !b1 & !b0) | (!b2 & b1 & b0);
    assign neg[k] = b2;
  end
endmodule
