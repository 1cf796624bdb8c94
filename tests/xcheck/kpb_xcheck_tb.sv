// ----------------------------------------------------------------------------
// kpb_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module kpb_xcheck_tb;

  logic        smp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [9:0]  adc_v [4];
  logic [9:0]  adc_h [4];
  logic [3:0]  adc_valid = 4'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = 32'h0;
  logic        hready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = 11'h0;

  wire  [9:0]  out_v [4];
  wire  [9:0]  out_h [4];
  wire  [3:0]  out_valid;
  wire  [3:0]  out_blank;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         int_strobe;
  wire         irq;
  wire  [10:0] scan_out;

  integer      errors = 0;
  integer      cycle = 0;
  integer      valid_seen = 0;
  bit          no_reset;

  always #3.676 smp_clk = ~smp_clk;
  always #10 hclk = ~hclk;

  initial begin
    for (int b = 0; b < 4; b++) begin
      adc_v[b] = 10'h0;
      adc_h[b] = 10'h0;
    end
  end

  kpb_top dut (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .adc0_v      (adc_v[0]),
    .adc0_h      (adc_h[0]),
    .adc0_valid  (adc_valid[0]),
    .adc1_v      (adc_v[1]),
    .adc1_h      (adc_h[1]),
    .adc1_valid  (adc_valid[1]),
    .adc2_v      (adc_v[2]),
    .adc2_h      (adc_h[2]),
    .adc2_valid  (adc_valid[2]),
    .adc3_v      (adc_v[3]),
    .adc3_h      (adc_h[3]),
    .adc3_valid  (adc_valid[3]),
    .out0_v      (out_v[0]),
    .out0_h      (out_h[0]),
    .out0_valid  (out_valid[0]),
    .out0_blank  (out_blank[0]),
    .out1_v      (out_v[1]),
    .out1_h      (out_h[1]),
    .out1_valid  (out_valid[1]),
    .out1_blank  (out_blank[1]),
    .out2_v      (out_v[2]),
    .out2_h      (out_h[2]),
    .out2_valid  (out_valid[2]),
    .out2_blank  (out_blank[2]),
    .out3_v      (out_v[3]),
    .out3_h      (out_h[3]),
    .out3_valid  (out_valid[3]),
    .out3_blank  (out_blank[3]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .int_strobe  (int_strobe),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Stimulus
  // A valid burst on beam 0 after reset makes the read side leave its refill
  // period with written words, so that out0_valid must then be known too.
  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!no_reset) begin
      #200;
      smp_rst_n = 1'b1;
      hresetn = 1'b1;
    end
    else begin
      smp_rst_n = 1'bx;
      hresetn = 1'bx;
    end
    repeat (20) @(posedge smp_clk);
    #1;
    adc_valid = 4'b0001;
    repeat (300) @(posedge smp_clk);
    #1;
    adc_valid = 4'b0000;
  end

  // Control outputs after reset
  // A reduction XOR is used because Icarus 13 reports a known concatenation
  // as unknown in $isunknown.
  always @(negedge smp_clk) begin
    cycle = cycle + 1;
    if (out_valid[0] === 1'b1)
      valid_seen = valid_seen + 1;
    if (cycle > 40) begin
      if ((^{out_valid, out_blank, int_strobe}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown sample-domain control output at %0t: valid %b blank %b strobe %b", $time, out_valid, out_blank, int_strobe);
      end
    end
  end

  always @(negedge hclk) begin
    if (cycle > 40) begin
      if ((^{hreadyout, hresp, irq}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown fabric control output at %0t: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
      end
    end
  end

  initial begin
    #(7.352 * 1200);
    if (valid_seen == 0) begin
      errors = errors + 1;
      $display("beam 0 never output a valid sample");
    end
    if (errors == 0)
      $display("XCHECK PASS: no unknown control output in %0d cycles, %0d valid samples on beam 0", cycle - 40, valid_seen);
    else
      $display("XCHECK FAIL: %0d unknown control output samples", errors);
    $finish;
  end

endmodule
