// ----------------------------------------------------------------------------
// kurtosis_tb.sv
// Unit testbench for kpb_kurtosis
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps
module kurtosis_tb;
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [8:0]         n = '0;
  logic signed [17:0] v_s1 = '0, h_s1 = '0;
  logic        [26:0] v_s2 = '0, h_s2 = '0;
  logic signed [35:0] v_s3 = '0, h_s3 = '0;
  logic        [44:0] v_s4 = '0, h_s4 = '0;
  logic        [15:0] k_lo = '0, k_hi = '0, a_min = '0;
  logic        [8:0]  n_min = '0;
  logic               done, pass;

  kpb_kurtosis dut (.*);

  always #3.676 clk = ~clk;

  string  vec_file;
  int     fd, nread, nvec, nfail, maxlat;
  string  line;
  logic [63:0] f [14];

  task automatic apply(int idx);
    n     = f[0][8:0];
    v_s1  = f[1][17:0];
    v_s2  = f[2][26:0];
    v_s3  = f[3][35:0];
    v_s4  = f[4][44:0];
    h_s1  = f[5][17:0];
    h_s2  = f[6][26:0];
    h_s3  = f[7][35:0];
    h_s4  = f[8][44:0];
    k_lo  = f[9][15:0];
    k_hi  = f[10][15:0];
    a_min = f[11][15:0];
    n_min = f[12][8:0];
  endtask

  task automatic run_one(int idx, logic exp);
    int lat;
    int ndone;
    logic got;
    // Occasional restart with other operands
    if ($urandom_range(0, 49) == 0) begin
      n = ~n;
      @(negedge clk) start = 1'b1;
      @(negedge clk) start = 1'b0;
      repeat ($urandom_range(0, 60)) @(negedge clk);
      apply(idx);
    end
    @(negedge clk) start = 1'b1;
    @(negedge clk) start = 1'b0;
    lat = 1;
    ndone = 0;
    while (ndone == 0 && lat < 200) begin
      if (done) begin
        ndone++;
        got = pass;
      end else begin
        @(negedge clk);
        lat++;
      end
    end
    if (ndone == 0) begin
      $display("FAIL vec %0d: no done within 200 cycles", idx);
      nfail++;
      return;
    end
    if (lat > maxlat) maxlat = lat;
    if (lat > 150) begin
      $display("FAIL vec %0d: done %0d cycles after start", idx, lat);
      nfail++;
    end
    if (got !== exp) begin
      $display("FAIL vec %0d: pass %b expected %b (%s)", idx, got, exp, line);
      nfail++;
    end
    // pass held, no second done
    repeat ($urandom_range(1, 8)) begin
      @(negedge clk);
      if (done || pass !== got) begin
        $display("FAIL vec %0d: done repeated or pass not held", idx);
        nfail++;
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vec_file)) vec_file = "tests/cases/kurtosis_vectors.txt";
    fd = $fopen(vec_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", vec_file);
    nvec = 0;
    nfail = 0;
    maxlat = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0 || pass !== 1'b0) begin
      $display("FAIL: done/pass not 0 after reset");
      nfail++;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      nread = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8],
                      f[9], f[10], f[11], f[12], f[13]);
      if (nread != 14) $fatal(1, "bad vector line: %s", line);
      apply(nvec);
      run_one(nvec, f[13][0]);
      nvec++;
    end
    $fclose(fd);
    $display("kurtosis_tb: %0d vectors, max latency %0d cycles", nvec, maxlat);
    $display("kurtosis: %0d passed, %0d failed", nvec - nfail, nfail);
    if (nfail != 0 || nvec == 0) $fatal(1, "kurtosis_tb FAILED");
    $finish;
  end
endmodule
