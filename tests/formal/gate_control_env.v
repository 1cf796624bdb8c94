// ----------------------------------------------------------------------------
// gate_control_env.v
// Proof harness of the root gate update history
// ----------------------------------------------------------------------------

module proof_env (
  input wire       clk,
  input wire       rst_n,
  input wire [3:0] sync_n,
  input wire       test_mode,
  input wire [3:0] busy,
  input wire [3:0] in_valid,
  input wire       det_comb,
  input wire       cfg_update
);

  wire trigger;

  // Every reset copy of kpb_top leaves the one sample reset synchronizer,
  // so the beam copies and the gate control copy fall together. The release
  // flops are low and cfg_update is cleared while that reset is asserted.
  miter u_miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_beam_rst_n ({4{rst_n}}),
    .in_sync_n     (rst_n ? sync_n : 4'd0),
    .in_test_mode  (test_mode),
    .in_busy       (busy),
    .in_in_valid   (in_valid),
    .in_det_comb   (det_comb),
    .in_cfg_update (rst_n && cfg_update),
    .trigger       (trigger)
  );

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  proof_reset_rule u_rule (
    .clk     (clk),
    .rst_n   (rst_n),
    .trigger (trigger)
  );

endmodule
