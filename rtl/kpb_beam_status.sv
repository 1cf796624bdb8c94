// ----------------------------------------------------------------------------
// kpb_beam_status.sv
// Wrapping status counters of one beam
// ----------------------------------------------------------------------------

module kpb_beam_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pause_event,
  input  logic        blanked_event,
  input  logic        released_event,
  input  logic [1:0]  dropped_events,

  output logic [15:0] sts_pauses,
  output logic [23:0] sts_blanked,
  output logic [15:0] sts_released,
  output logic [15:0] sts_dropped
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_pauses   <= '0;
      sts_blanked  <= '0;
      sts_released <= '0;
      sts_dropped  <= '0;
    end else begin
      sts_pauses   <= sts_pauses + 16'(pause_event);
      sts_blanked  <= sts_blanked + 24'(blanked_event);
      sts_released <= sts_released + 16'(released_event);
      sts_dropped  <= sts_dropped + 16'(dropped_events);
    end
  end

endmodule
