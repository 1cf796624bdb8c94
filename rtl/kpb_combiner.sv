// ----------------------------------------------------------------------------
// kpb_combiner.sv
// Combined detection from enabled beams
// ----------------------------------------------------------------------------
module kpb_combiner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] det_out,
  input  logic [3:0] beams,
  input  logic [2:0] min_count,
  output logic       det_comb
);

  logic [3:0] hits;
  logic [2:0] count;
  logic [2:0] threshold;

  assign hits      = det_out & beams;
  assign count     = {2'b00, hits[0]} + {2'b00, hits[1]} + {2'b00, hits[2]} + {2'b00, hits[3]};
  assign threshold = (min_count == 3'd0) ? 3'd1 : min_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_comb <= 1'b0;
    end else begin
      det_comb <= (count >= threshold);
    end
  end

endmodule
