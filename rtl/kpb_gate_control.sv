// ----------------------------------------------------------------------------
// kpb_gate_control.sv
// Root clock gates of the beam partitions
// ----------------------------------------------------------------------------
module kpb_gate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync_n,
  input  logic       test_mode,
  input  logic [3:0] busy,
  input  logic [3:0] in_valid,
  input  logic       det_comb,
  output logic [3:0] beam_clk,
  output logic [3:0] beam_edge
);

  logic [3:0] det_history;
  logic       det_recent;
  logic [3:0] valid_last;
  logic [3:0] enable;

  // Keeps the gates open until a short det_comb has raised busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_history <= 4'd0;
    end else begin
      det_history <= {det_history[2:0], det_comb};
    end
  end

  // Keeps a gate open for the edge after a lone valid sample, which writes
  // it into the delay line before the partition's busy has risen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_last <= 4'd0;
    end else begin
      valid_last <= in_valid;
    end
  end

  assign det_recent = det_comb || (det_history != 4'd0);

  // The gates stay open through reset, so that every partition register
  // sees clock edges while the synchronized reset is asserted. The term
  // takes the synchronizer flop ahead of its test bypass, because in
  // test_mode the gates are open anyway and the raw port must not reach the
  // gate enables.
  assign enable     = busy | in_valid | valid_last | {4{det_recent}} | {4{!sync_n}};

  // Marks the cycles that follow an edge at the partition, so that a record
  // word held by a stopped partition is taken once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_edge <= 4'd0;
    end else begin
      beam_edge <= enable | {4{test_mode}};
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
