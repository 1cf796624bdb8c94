// ----------------------------------------------------------------------------
// kpb_handshake_request.sv
// Four-phase crossing, requesting side
// ----------------------------------------------------------------------------
module kpb_handshake_request (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic idle,
  output logic capture,
  output logic done
);

  logic       ack_sync;
  logic       checking;
  logic [1:0] check_count;

  kpb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  assign idle    = !req && !ack_sync && !checking;
  assign capture = req && ack_sync && far_rst_n;

  // Data captured with the acknowledge counts only if the far reset copy is
  // still released three cycles later, because a reset during the capture
  // can tear it.
  assign done = checking && (check_count == 2'd3) && far_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req         <= 1'b0;
      checking    <= 1'b0;
      check_count <= 2'd0;
    end else if (!far_rst_n) begin
      req         <= 1'b0;
      checking    <= 1'b0;
      check_count <= 2'd0;
    end else begin
      if (start && idle) begin
        req <= 1'b1;
      end else if (capture) begin
        req <= 1'b0;
      end

      if (capture) begin
        checking    <= 1'b1;
        check_count <= 2'd0;
      end else if (checking) begin
        check_count <= check_count + 2'd1;
        if (check_count == 2'd3) begin
          checking <= 1'b0;
        end
      end
    end
  end

endmodule
