// ----------------------------------------------------------------------------
// kpb_swap_event.sv
// Bank swap event into the fabric domain
// ----------------------------------------------------------------------------
module kpb_swap_event (
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic far_hrst_n,
  input  logic swap,
  input  logic hclk,
  input  logic hrst_n,
  input  logic far_smp_rst_n,
  output logic swap_event
);

  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  kpb_sync u_ack_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      req <= 1'b0;
    end else if (!far_hrst_n) begin
      req <= 1'b0;
    end else if (swap && !ack_sync) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  kpb_sync u_req_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync && far_smp_rst_n;
    end
  end

  assign swap_event = req_sync && !ack && far_smp_rst_n;

endmodule
