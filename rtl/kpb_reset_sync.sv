// ----------------------------------------------------------------------------
// kpb_reset_sync.sv
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module kpb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic far_copy_n
);

  logic stage1;
  logic stage2;

  // Asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

  // The far domain samples the flop itself rather than the buffered tree
  assign far_copy_n = stage2;

endmodule
