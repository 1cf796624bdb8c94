// ----------------------------------------------------------------------------
// record_store_tag_env.v
// Proof harness of the record store write tag
// ----------------------------------------------------------------------------

module proof_env (
  input wire       clk,
  input wire       rst_n,
  input wire       closed,
  input wire       closed_ok,
  input wire [1:0] closed_tag,
  input wire       load,
  input wire       done,
  input wire       pass
);

  wire trigger;

  miter u_miter (
    .in_clk                (clk),
    .in_rst_n              (rst_n),
    .in_closed             (closed),
    .in_closed_ok          (closed_ok),
    .in_closed_tag         (closed_tag),
    .in_load               (load),
    .\in_u_kurtosis.done   (done),
    .\in_u_kurtosis.pass   (pass),
    .trigger               (trigger)
  );

  // ==========================================================================
  // Window and test timing
  // ==========================================================================
  reg       first_step = 1'b1;
  reg [1:0] tag_q      = 2'd0;
  reg [7:0] since_ok   = 8'd255;
  reg [7:0] since_test = 8'd255;
  reg       done_seen  = 1'b1;

  always @(posedge clk) begin
    first_step <= 1'b0;
    tag_q      <= closed_tag;
    if (!rst_n) begin
      since_ok   <= 8'd255;
      since_test <= 8'd255;
      done_seen  <= 1'b1;
    end else begin
      since_ok   <= (load && closed_ok) ? 8'd0 : (since_ok == 8'd255) ? since_ok : since_ok + 8'd1;
      since_test <= (since_ok == 8'd0) ? 8'd0 : (since_test == 8'd255) ? since_test : since_test + 8'd1;
      done_seen  <= (since_ok == 8'd0) ? 1'b0 : (done_seen || done);
    end
  end

  always @* begin
    if (first_step)
      assume (!rst_n);

    // window frame, window sums and kurtosis outputs are reset registers
    if (!rst_n)
      assume (!closed && !closed_ok && closed_tag == 2'd0 && !load && !done && !pass);

    // the closed window's tag changes only with closed
    if (closed_tag != tag_q)
      assume (closed);

    // done at most once, at most 150 cycles after the test start, which is
    // the cycle after load with closed_ok
    if (done)
      assume (since_test <= 8'd150 && !done_seen);

`ifndef NO_RULE
    // window starts are 256 cycles apart and the root gate stays open
    // from the closing window start to the end of the test
    if (closed)
      assume (since_ok >= 8'd170);
`endif

    assert (!trigger);
  end

endmodule
