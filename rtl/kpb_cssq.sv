// ----------------------------------------------------------------------------
// kpb_cssq.sv
// Unsigned squarer with carry-save output
// ----------------------------------------------------------------------------

module kpb_cssq #(
  parameter int WI = 9,
  parameter int W  = 18,
  parameter int NX = 0
) (
  input  logic [WI-1:0] u,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [W-1:0]  add [NX > 0 ? NX : 1],   // unused when NX == 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [W-1:0]  s,
  output logic [W-1:0]  c
);
  localparam int H  = (WI + 2) / 2;
  localparam int NR = H + NX;
  logic [W-1:0] rows [NR];
  logic [W-1:0] tri_row [WI];

  // Row i holds u_i at column 2i and u_i*u_j (j > i) at column i+j+1.
  for (genvar i = 0; i < WI; i++) begin : g_row
    logic [W-1:0] r;
    always_comb begin
      r = '0;
      r[2*i] = u[i];
      for (int j = i + 1; j < WI; j++) r[i+j+1] = u[i] & u[j];
    end
    assign tri_row[i] = r;
  end

  // Row i spans columns 2i to i+WI, so rows i and i+H never overlap and are
  // packed into one tree input.
  for (genvar i = 0; i < H; i++) begin : g_pack
    if (i + H < WI) begin : g_two
      assign rows[i] = tri_row[i] | tri_row[i+H];
    end else begin : g_one
      assign rows[i] = tri_row[i];
    end
  end
  for (genvar x = 0; x < NX; x++) begin : g_add
    assign rows[H + x] = add[x];
  end

  kpb_csa_tree #(.W(W), .NR(NR)) u_tree (.rows(rows), .s(s), .c(c));
endmodule
