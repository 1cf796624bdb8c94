// ----------------------------------------------------------------------------
// kpb_handshake_respond.sv
// Four-phase crossing, responding side
// ----------------------------------------------------------------------------
module kpb_handshake_respond (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic req_async,
  input  logic ready,
  output logic ack,
  output logic take,
  output logic commit
);

  logic       req_sync;
  logic       active;
  logic       validated;
  logic [1:0] check_count;
  logic       checked;

  kpb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  assign take    = req_sync && !ack && !active && far_rst_n;
  assign checked = validated || (check_count == 2'd3);
  assign commit  = active && checked && ready && far_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack         <= 1'b0;
      active      <= 1'b0;
      validated   <= 1'b0;
      check_count <= 2'd0;
    end else if (!far_rst_n) begin
      ack         <= 1'b0;
      active      <= 1'b0;
      validated   <= 1'b0;
      check_count <= 2'd0;
    end else begin
      // Request data is held for three cycles against the far reset copy
      if (take) begin
        active      <= 1'b1;
        validated   <= 1'b0;
        check_count <= 2'd0;
      end else if (commit) begin
        active <= 1'b0;
      end else if (active && !validated) begin
        check_count <= check_count + 2'd1;
        if (check_count == 2'd3) begin
          validated <= 1'b1;
        end
      end

      if (commit) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
