// ----------------------------------------------------------------------------
// kpb_reset_sync.sv
// Reset synchronizer with release copies and test bypass
// ----------------------------------------------------------------------------
module kpb_reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  output logic [((COPIES > 0) ? COPIES : 1)-1:0] release_n,
  output logic [((COPIES > 0) ? COPIES : 1)-1:0] rst_sync_n,
  output logic                                   far_copy_n
);

  localparam int WIDTH = (COPIES > 0) ? COPIES : 1;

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

  // ==========================================================================
  // Release stage
  // ==========================================================================

  // Each load region and the far domain get a flop of their own, one edge
  // after the synchronizer. The flops are equal, so each one is kept to stop
  // synthesis from merging them.
  if (COPIES == 0) begin : g_shared
    assign release_n  = stage2;
    assign far_copy_n = stage2;
  end else begin : g_release
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          release_n[copy] <= 1'b0;
        end else begin
          release_n[copy] <= stage2;
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        far_copy_n <= 1'b0;
      end else begin
        far_copy_n <= stage2;
      end
    end
  end

  assign rst_sync_n = test_mode ? {WIDTH{rst_n}} : release_n;

endmodule
