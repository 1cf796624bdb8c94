// ----------------------------------------------------------------------------
// scan_lane.sv
// Pseudo-random scan shift source and trace of one clock
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_lane #(
  parameter int          WIDTH = 1,
  parameter int          FIRST = 0,
  parameter logic [31:0] SEED  = 32'h1,
  parameter string       CLOCK = "clock"
) (
  input  logic             clock,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  logic [31:0] state [WIDTH];
  int          cycles;
  int          cycle;
  int          file;
  string       prefix;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Setup
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_lane: +cycles is missing");
    if (!$value$plusargs("trace=%s", prefix))
      $fatal(1, "scan_lane: +trace is missing");
    file = $fopen($sformatf("%s.%0d", prefix, FIRST), "w");
    if (file == 0)
      $fatal(1, "scan_lane: cannot write %s.%0d", prefix, FIRST);
    for (int chain = 0; chain < WIDTH; chain++)
      state[chain] = SEED ^ (32'h9e3779b9 * (FIRST + chain + 1));
    scan_in = '0;
    cycle   = 0;
  end

  // Each line holds the bit applied for the next rising edge and the scan
  // output before it, so a chain of N flops returns its input N lines later.
  always @(negedge clock) begin
    if (cycle < cycles) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        state[chain]   = xorshift(state[chain]);
        scan_in[chain] = state[chain][16];
        $fdisplay(file, "%s %0d %0d %b %b", CLOCK, FIRST + chain, cycle, scan_in[chain], scan_out[chain]);
      end
      cycle++;
      if (cycle == cycles)
        $fclose(file);
    end
  end

endmodule
