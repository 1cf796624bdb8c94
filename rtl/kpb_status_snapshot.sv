// ----------------------------------------------------------------------------
// kpb_status_snapshot.sv
// Status counters of four beams copied to the fabric
// ----------------------------------------------------------------------------
module kpb_status_snapshot (
  // Fabric side
  input  logic            hclk,
  input  logic            regs_clk,
  input  logic            hrst_n,
  input  logic            far_smp_rst_n,
  input  logic            start,
  output logic            idle,
  output logic            capture,
  output logic            done,
  input  logic [3:0]      read_index,
  output logic [31:0]     read_data,
  // Sample side
  input  logic            smp_clk,
  input  logic            smp_rst_n,
  input  logic            far_hrst_n,
  input  logic [3:0][15:0] sts_pauses,
  input  logic [3:0][23:0] sts_blanked,
  input  logic [3:0][15:0] sts_released,
  input  logic [3:0][15:0] sts_dropped
);

  logic req;
  logic ack;
  logic take;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  logic [3:0][15:0] snap_pauses;
  logic [3:0][23:0] snap_blanked;
  logic [3:0][15:0] snap_released;
  logic [3:0][15:0] snap_dropped;

  kpb_handshake_respond u_respond (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .far_rst_n (far_hrst_n),
    .req_async (req),
    .ready     (1'b1),
    .ack       (ack),
    .take      (take),
    /* verilator lint_off PINCONNECTEMPTY */
    .commit    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // One edge for all four beams. No reset, so that a sample reset during the
  // transfer cannot change the copy.
  always_ff @(posedge smp_clk) begin
    if (take) begin
      snap_pauses   <= sts_pauses;
      snap_blanked  <= sts_blanked;
      snap_released <= sts_released;
      snap_dropped  <= sts_dropped;
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic [3:0][15:0] pauses;
  logic [3:0][23:0] blanked;
  logic [3:0][15:0] released;
  logic [3:0][15:0] dropped;

  kpb_handshake_request u_request (
    .clk       (hclk),
    .rst_n     (hrst_n),
    .far_rst_n (far_smp_rst_n),
    .start     (start),
    .ack_async (ack),
    .req       (req),
    .idle      (idle),
    .capture   (capture),
    .done      (done)
  );

  always_ff @(posedge regs_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      pauses   <= '0;
      blanked  <= '0;
      released <= '0;
      dropped  <= '0;
    end else if (capture) begin
      pauses   <= snap_pauses;
      blanked  <= snap_blanked;
      released <= snap_released;
      dropped  <= snap_dropped;
    end
  end

  always_comb begin
    case (read_index[1:0])
      2'd0:    read_data = {16'd0, pauses[read_index[3:2]]};
      2'd1:    read_data = {8'd0, blanked[read_index[3:2]]};
      2'd2:    read_data = {16'd0, released[read_index[3:2]]};
      default: read_data = {16'd0, dropped[read_index[3:2]]};
    endcase
  end

endmodule
