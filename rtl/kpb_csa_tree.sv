// ----------------------------------------------------------------------------
// kpb_csa_tree.sv
// Wallace tree of 3:2 compressors
// ----------------------------------------------------------------------------

module kpb_csa_tree #(
  parameter int W  = 16,
  parameter int NR = 3
) (
  input  logic [W-1:0] rows [NR],
  output logic [W-1:0] s,
  output logic [W-1:0] c
);
  function automatic int rows_at(input int lvl);
    int nr;
    nr = NR;
    for (int l = 0; l < lvl; l++) nr = 2 * (nr / 3) + (nr % 3);
    return nr;
  endfunction

  function automatic int num_levels();
    int nr, l;
    nr = NR;
    l = 0;
    while (nr > 2) begin
      nr = 2 * (nr / 3) + (nr % 3);
      l++;
    end
    return l;
  endfunction

  localparam int NL = num_levels();

  for (genvar l = 0; l <= NL; l++) begin : g_lv
    localparam int N = rows_at(l);
    logic [W-1:0] rw [N];
    if (l == 0) begin : g_in
      for (genvar r = 0; r < NR; r++) begin : g_r
        assign rw[r] = rows[r];
      end
    end else begin : g_red
      localparam int NP = rows_at(l - 1);
      localparam int NG = NP / 3;
      // 3:2 compressors
      for (genvar g = 0; g < NG; g++) begin : g_csa
        logic [W-1:0] x, y, z;
        assign x = g_lv[l-1].rw[3*g];
        assign y = g_lv[l-1].rw[3*g+1];
        assign z = g_lv[l-1].rw[3*g+2];
        assign rw[2*g]   = x ^ y ^ z;
        assign rw[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      // Leftover rows
      for (genvar r = 0; r < NP % 3; r++) begin : g_pass
        assign rw[2*NG+r] = g_lv[l-1].rw[3*NG+r];
      end
    end
  end

  if (NR == 1) begin : g_one
    assign s = g_lv[NL].rw[0];
    assign c = '0;
  end else begin : g_two
    assign s = g_lv[NL].rw[0];
    assign c = g_lv[NL].rw[1];
  end
endmodule
