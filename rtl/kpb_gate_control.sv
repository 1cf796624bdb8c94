// ----------------------------------------------------------------------------
// kpb_gate_control.sv
// Root clock gates of the beam partitions
// ----------------------------------------------------------------------------
module kpb_gate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] beam_rst_n,
  input  logic [3:0] sync_n,
  input  logic       test_mode,
  input  logic [3:0] busy,
  input  logic [3:0] in_valid,
  input  logic       det_comb,
  input  logic       cfg_update,
  output logic [3:0] beam_clk,
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0] beam_edge
  /* verilator lint_on MULTIDRIVEN */
);

  logic [3:0] det_history;
  logic       det_recent;
  logic [2:0] update_history;
  logic [3:0] enable;

  // Each bit is cleared by its own beam's reset copy
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0] valid_last;
  /* verilator lint_on MULTIDRIVEN */

  // Keeps the gates open until a short det_comb has raised busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_history <= 4'd0;
    end else begin
      det_history <= {det_history[2:0], det_comb};
    end
  end

  // Opens every gate in the three cycles after the window start at which an
  // applied configuration reaches the cfg inputs, so that a stopped partition
  // loads it as a running one does. The window start itself stays closed,
  // because a stopped partition must not take it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_history <= 3'd0;
    end else begin
      update_history <= {update_history[1:0], cfg_update};
    end
  end

  // Keeps a gate open for the edge after a lone valid sample, which writes
  // it into the delay line before the partition's busy has risen
  for (genvar beam = 0; beam < 4; beam++) begin : g_valid_last
    always_ff @(posedge clk or negedge beam_rst_n[beam]) begin
      if (!beam_rst_n[beam]) begin
        valid_last[beam] <= 1'b0;
      end else begin
        valid_last[beam] <= in_valid[beam];
      end
    end
  end

  assign det_recent = det_comb || (det_history != 4'd0);

  // The gates stay open through reset, so that every partition register
  // sees clock edges while its reset is asserted. The term takes each beam's
  // release flop ahead of its test bypass, because in test_mode the gates
  // are open anyway and the raw port must not reach the gate enables.
  assign enable     = busy | in_valid | valid_last | {4{det_recent || (update_history != 3'd0)}} | ~sync_n;

  // Marks the cycles that follow an edge at the partition, so that a record
  // word held by a stopped partition is taken once.
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam_edge
    always_ff @(posedge clk or negedge beam_rst_n[beam]) begin
      if (!beam_rst_n[beam]) begin
        beam_edge[beam] <= 1'b0;
      end else begin
        beam_edge[beam] <= enable[beam] || test_mode;
      end
    end
  end

  kpb_clock_gate u_gate_beam0 (
    .clk       (clk),
    .enable    (enable[0]),
    .test_mode (test_mode),
    .gclk      (beam_clk[0])
  );

  kpb_clock_gate u_gate_beam1 (
    .clk       (clk),
    .enable    (enable[1]),
    .test_mode (test_mode),
    .gclk      (beam_clk[1])
  );

  kpb_clock_gate u_gate_beam2 (
    .clk       (clk),
    .enable    (enable[2]),
    .test_mode (test_mode),
    .gclk      (beam_clk[2])
  );

  kpb_clock_gate u_gate_beam3 (
    .clk       (clk),
    .enable    (enable[3]),
    .test_mode (test_mode),
    .gclk      (beam_clk[3])
  );

endmodule
