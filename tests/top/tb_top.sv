// ----------------------------------------------------------------------------
// tb_top.sv
// Smoke testbench for kpb_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top;

  localparam real SMP_HALF  = 3.676;
  localparam real HCLK_HALF = 10.0;

  localparam logic [15:0] A_ID         = 16'h0000;
  localparam logic [15:0] A_STATUS     = 16'h0004;
  localparam logic [15:0] A_APPLY      = 16'h0008;
  localparam logic [15:0] A_SNAPSHOT   = 16'h000C;
  localparam logic [15:0] A_INT_STATUS = 16'h0010;
  localparam logic [15:0] A_INT_ENABLE = 16'h0014;
  localparam logic [15:0] A_DELAY      = 16'h0020;
  localparam logic [15:0] A_ALPHA      = 16'h0030;
  localparam logic [15:0] A_PAUSES0    = 16'h0100;
  localparam logic [15:0] A_RELEASED0  = 16'h0108;
  localparam logic [15:0] A_BANK       = 16'h2000;

  logic        smp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [9:0]  adc_v [4];
  logic [9:0]  adc_h [4];
  logic        adc_valid [4];
  logic [9:0]  out_v [4];
  logic [9:0]  out_h [4];
  logic        out_valid [4];
  logic        out_blank [4];
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        int_strobe;
  logic        irq;
  logic [10:0] scan_out;
  logic        test_mode = 1'b1;

  int errors = 0;

  always #(SMP_HALF) smp_clk = !smp_clk;

  initial begin
    #3.1;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  kpb_top dut (
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .adc0_v       (adc_v[0]),
    .adc0_h       (adc_h[0]),
    .adc0_valid   (adc_valid[0]),
    .adc1_v       (adc_v[1]),
    .adc1_h       (adc_h[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_v       (adc_v[2]),
    .adc2_h       (adc_h[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_v       (adc_v[3]),
    .adc3_h       (adc_h[3]),
    .adc3_valid   (adc_valid[3]),
    .out0_v       (out_v[0]),
    .out0_h       (out_h[0]),
    .out0_valid   (out_valid[0]),
    .out0_blank   (out_blank[0]),
    .out1_v       (out_v[1]),
    .out1_h       (out_h[1]),
    .out1_valid   (out_valid[1]),
    .out1_blank   (out_blank[1]),
    .out2_v       (out_v[2]),
    .out2_h       (out_h[2]),
    .out2_valid   (out_valid[2]),
    .out2_blank   (out_blank[2]),
    .out3_v       (out_v[3]),
    .out3_h       (out_h[3]),
    .out3_valid   (out_valid[3]),
    .out3_blank   (out_blank[3]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .int_strobe   (int_strobe),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (11'd0),
    .scan_out     (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Called at a falling hclk edge; returns at the falling edge of the last
  // data cycle, so that a following call continues without an idle cycle.
  task automatic ahb(input logic write, input logic [15:0] addr, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    while (!hreadyout) @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) @(negedge hclk);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    ahb(1'b1, addr, 3'b010, data, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%04h = 0x%08h: response %0d, expected %0d", addr, data, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, output logic error);
    ahb(1'b0, addr, 3'b010, 32'd0, data, error);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    read_reg(addr, data, error);
    if (error || (data !== value)) begin
      fail($sformatf("read 0x%04h = 0x%08h (error %0d), expected 0x%08h", addr, data, error, value));
    end
  endtask

  // ==========================================================================
  // Sample side monitors
  // ==========================================================================

  int   smp_edge = -1;
  int   first_win_start = -1;
  int   strobes = 0;
  int   cfg_changes = 0;
  int   det_comb_pulses = 0;
  logic [7:0] last_delay = 8'd250;

  always @(posedge smp_clk) begin
    if (smp_rst_n) begin
      smp_edge <= smp_edge + 1;
    end
  end

  always @(negedge smp_clk) begin
    if (dut.u_beam0.win_start && (first_win_start < 0)) begin
      first_win_start = smp_edge;
    end
    if (int_strobe) begin
      strobes++;
      if (!dut.u_beam0.win_start) begin
        fail("int_strobe outside a window start");
      end
    end
    if (!smp_rst_n) begin
      last_delay = dut.u_beam0.cfg_delay;
    end else if (dut.u_beam0.cfg_delay !== last_delay) begin
      cfg_changes++;
      if (!dut.u_beam0.win_start) begin
        fail($sformatf("cfg_delay changed to %0d outside a window start", dut.u_beam0.cfg_delay));
      end
      last_delay = dut.u_beam0.cfg_delay;
    end
    if (dut.det_comb) begin
      det_comb_pulses++;
    end
  end

  // ==========================================================================
  // Expected bank contents after the first integration
  // ==========================================================================

  function automatic logic [63:0] expected_word(input int integration, input int beam, input int word);
    int slot;
    int index;
    slot  = word / 16;
    index = word % 16;
    if (slot == ((5 + 2 * integration) % 16)) begin
      return 64'd0;
    end
    return 64'd8 * ((64'(beam + 1) << 40) + 64'(index + 1) * 64'h1_0000_0001);
  endfunction

  // Both halves of the first word of slots 5, 7 and 9 and of a middle word
  task automatic check_words(input int integration);
    logic [31:0] low;
    logic [31:0] high;
    logic        error_low;
    logic        error_high;
    int          words [4] = '{80, 112, 144, 39};
    for (int beam = 0; beam < 4; beam += 3) begin
      foreach (words[i]) begin
        logic [15:0] addr;
        addr = A_BANK | 16'(beam << 11) | 16'(words[i] << 3);
        ahb(1'b0, addr, 3'b010, 32'd0, low, error_low);
        ahb(1'b0, addr | 16'h4, 3'b010, 32'd0, high, error_high);
        if (error_low || error_high || ({high, low} !== expected_word(integration, beam, words[i]))) begin
          fail($sformatf("integration %0d beam %0d word %0d = 0x%08h_%08h, expected 0x%016h",
                         integration, beam, words[i], high, low, expected_word(integration, beam, words[i])));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [31:0] data_high;
  logic        error;
  realtime     start_time;
  realtime     readout_ns;
  int          bad_words;

  initial begin
    for (int beam = 0; beam < 4; beam++) begin
      adc_v[beam]     = 10'(beam + 1);
      adc_h[beam]     = 10'd5;
      adc_valid[beam] = 1'b1;
    end

    // Reset. The synchronizers start at 0 in a two-state simulator, so the
    // first falling edge is passed through the test bypass.
    #1;
    smp_rst_n = 1'b0;
    hresetn   = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (4) @(negedge hclk);
    if (hreadyout !== 1'b0) fail("hreadyout high during hresetn");
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    if (hreadyout !== 1'b0) fail("hreadyout high in the cycle after hresetn");
    @(negedge hclk);
    if (hreadyout !== 1'b0) fail("hreadyout high before the synchronized reset is released");
    repeat (4) @(negedge hclk);
    if (first_win_start != 2) fail($sformatf("first win_start in cycle %0d, expected 2", first_win_start));

    // Register access
    expect_reg(A_ID, 32'h4B50_4201);
    expect_reg(A_STATUS, 32'd0);
    expect_reg(A_DELAY, 32'd250);
    write_reg(A_DELAY, 32'd100, 1'b0);
    expect_reg(A_DELAY, 32'd100);
    write_reg(A_DELAY, 32'd5, 1'b1);
    write_reg(A_ALPHA, 32'd13, 1'b1);
    expect_reg(A_DELAY, 32'd100);
    ahb(1'b1, A_DELAY, 3'b001, 32'd77, data, error);
    if (!error) fail("16-bit write accepted");
    read_reg(16'h0018, data, error);
    if (!error) fail("unmapped read accepted");
    write_reg(A_ID, 32'd1, 1'b1);
    expect_reg(A_DELAY, 32'd100);
    $display("INFO register access done");

    // Bank read before any record lands
    expect_reg(A_BANK + 16'h0008, 32'd0);
    expect_reg(A_BANK + 16'h000C, 32'd0);

    // Apply
    write_reg(A_APPLY, 32'd1, 1'b0);
    wait (dut.u_beam0.cfg_delay == 8'd100);
    @(negedge hclk);
    if (cfg_changes != 1) fail($sformatf("%0d configuration changes, expected 1", cfg_changes));
    expect_reg(A_INT_STATUS, 32'd4);
    write_reg(A_INT_STATUS, 32'd4, 1'b0);
    expect_reg(A_INT_STATUS, 32'd0);
    $display("INFO apply reached cfg_delay at a window start");

    // Combined detection from one beam
    @(negedge smp_clk);
    adc_h[0] = 10'h200;
    @(negedge smp_clk);
    adc_h[0] = 10'd5;
    repeat (4) @(negedge smp_clk);
    if (det_comb_pulses != 1) fail($sformatf("%0d det_comb pulses, expected 1", det_comb_pulses));

    // Swap
    write_reg(A_INT_ENABLE, 32'd1, 1'b0);
    wait (irq === 1'b1);
    @(negedge hclk);
    if (strobes != 1) fail($sformatf("%0d int_strobe pulses at the first SWAP", strobes));
    expect_reg(A_INT_STATUS, 32'd1);
    expect_reg(A_STATUS, 32'd0);
    $display("INFO swap at %0t", $time);

    // Snapshot
    write_reg(A_SNAPSHOT, 32'd1, 1'b0);
    expect_reg(A_PAUSES0, 32'h0101);
    read_reg(A_RELEASED0, data, error);
    if (error || (data < 120) || (data > 130)) fail($sformatf("RELEASED0 = %0d after snapshot", data));

    // Full readout of the four readout banks
    @(negedge hclk);
    start_time = $realtime;
    bad_words  = 0;
    for (int beam = 0; beam < 4; beam++) begin
      for (int word = 0; word < 256; word++) begin
        logic [15:0] addr;
        logic        error_high;
        addr = A_BANK | 16'(beam << 11) | 16'(word << 3);
        ahb(1'b0, addr, 3'b010, 32'd0, data, error);
        ahb(1'b0, addr | 16'h4, 3'b010, 32'd0, data_high, error_high);
        if (error || error_high || ({data_high, data} !== expected_word(0, beam, word))) begin
          bad_words++;
          if (bad_words < 5) begin
            fail($sformatf("bank beam %0d word %0d = 0x%08h_%08h, expected 0x%016h",
                           beam, word, data_high, data, expected_word(0, beam, word)));
          end
        end
      end
    end
    readout_ns = $realtime - start_time;
    if (bad_words != 0) fail($sformatf("%0d bank words wrong", bad_words));
    $display("FIGURE readout_us %0.1f", readout_ns / 1000.0);
    $display("FIGURE readout_hclk_per_word %0.2f", readout_ns / 20.0 / 1024.0);
    if (readout_ns > 241000.0) fail("readout longer than the shortest integration");

    // Second swap with SWAP still set
    wait (strobes == 2);
    repeat (20) @(negedge hclk);
    expect_reg(A_INT_STATUS, 32'd3);
    expect_reg(A_STATUS, 32'd1);
    check_words(1);
    write_reg(A_INT_STATUS, 32'd3, 1'b0);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) fail("irq still high after clear");

    // Third swap, bank 0 reused after clearing
    wait (strobes == 3);
    repeat (20) @(negedge hclk);
    expect_reg(A_INT_STATUS, 32'd1);
    expect_reg(A_STATUS, 32'd0);
    check_words(2);
    $display("INFO three swaps checked");

    // Sample domain reset alone
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    expect_reg(A_STATUS, 32'h4);
    write_reg(A_APPLY, 32'd1, 1'b1);
    read_reg(A_BANK, data, error);
    if (!error) fail("bank read accepted during sample reset");
    if (dut.u_beam0.cfg_delay !== 8'd250) fail("applied configuration not reset");
    last_delay = 8'd250;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    expect_reg(A_STATUS, 32'd0);
    cfg_changes = 0;
    write_reg(A_APPLY, 32'd1, 1'b0);
    wait (dut.u_beam0.cfg_delay == 8'd100);

    // Fabric reset alone keeps the applied configuration
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    if (hreadyout !== 1'b0) fail("hreadyout high during hresetn");
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    expect_reg(A_DELAY, 32'd250);
    repeat (300) @(negedge smp_clk);
    if (dut.u_beam0.cfg_delay !== 8'd100) fail("applied configuration lost at hresetn");

    if (errors == 0) begin
      $display("PASS kpb_top smoke");
    end else begin
      $display("FAIL kpb_top smoke, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
