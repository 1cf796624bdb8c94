// ----------------------------------------------------------------------------
// kpb_sram_1p_256x64.sv
// Moment bank macro with registered read data
// ----------------------------------------------------------------------------
module kpb_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);

  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data is registered right at the macro pins because its clock-to-output
  // is 5.3 ns at the slow corner, which leaves no room for logic.
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

endmodule
