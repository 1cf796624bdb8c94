// ----------------------------------------------------------------------------
// kurtosis_box.v
// Port list of kpb_kurtosis, cut out of a proof
// ----------------------------------------------------------------------------

(* blackbox *)
module kpb_kurtosis (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [8:0]  n,
  input  wire [17:0] v_s1,
  input  wire [26:0] v_s2,
  input  wire [35:0] v_s3,
  input  wire [44:0] v_s4,
  input  wire [17:0] h_s1,
  input  wire [26:0] h_s2,
  input  wire [35:0] h_s3,
  input  wire [44:0] h_s4,
  input  wire [15:0] k_lo,
  input  wire [15:0] k_hi,
  input  wire [15:0] a_min,
  input  wire [8:0]  n_min,
  output wire        done,
  output wire        pass
);
endmodule
