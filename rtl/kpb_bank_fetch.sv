// ----------------------------------------------------------------------------
// kpb_bank_fetch.sv
// Readout bank word pairs across to the fabric
// ----------------------------------------------------------------------------
module kpb_bank_fetch (
  // Fabric side
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             far_smp_rst_n,
  input  logic             swap_event,
  input  logic [1:0]       lookup_beam,
  input  logic [7:0]       lookup_word,
  input  logic             lookup_half,
  output logic             lookup_hit,
  output logic [31:0]      lookup_data,
  input  logic             fetch_start,
  input  logic [1:0]       fetch_beam,
  input  logic [7:0]       fetch_word,
  input  logic             fetch_half,
  output logic             fetch_idle,
  output logic             fetch_done,
  output logic [31:0]      fetch_data,
  // Sample side
  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic             far_hrst_n,
  input  logic             readout_bank,
  output logic [3:0]       host_valid,
  output logic             host_bank,
  output logic [7:0]       host_word,
  input  logic [3:0]       host_ready,
  input  logic [3:0]       host_data_valid,
  input  logic [3:0][63:0] host_data
);

  logic req;
  logic ack;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic [3:0][31:0]      kept_data;
  logic [1:0]            kept_beam;
  logic [6:0]            kept_pair;
  logic                  kept_lsb;
  logic                  kept_valid;
  logic                  ahead_valid;
  logic                  swap_seen;
  logic                  capture;
  logic [1:0][63:0]      response;
  logic                  kept_match;

  kpb_handshake_request u_request (
    .clk       (hclk),
    .rst_n     (hrst_n),
    .far_rst_n (far_smp_rst_n),
    .start     (fetch_start),
    .ack_async (ack),
    .req       (req),
    .idle      (fetch_idle),
    .capture   (capture),
    .done      (fetch_done)
  );

  // Pair captured with the acknowledge
  always_ff @(posedge hclk) begin
    if (capture) begin
      kept_data <= response;
    end
    if (fetch_done) begin
      kept_beam <= fetch_beam;
      kept_pair <= fetch_word[7:1];
      kept_lsb  <= fetch_word[0];
    end
  end

  // The word after a fetched even word is served from the pair, so that a
  // sequential readout needs one fetch for two words. A swap drops the kept
  // word and the pair, and a fetch that meets a swap on its way answers its
  // own transfer but is not kept, because it may have read either bank.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      kept_valid  <= 1'b0;
      ahead_valid <= 1'b0;
      swap_seen   <= 1'b0;
    end else begin
      if (!far_smp_rst_n || fetch_start || swap_event) begin
        kept_valid <= 1'b0;
      end else if (fetch_done) begin
        kept_valid <= !swap_seen;
      end

      if (fetch_done) begin
        ahead_valid <= !fetch_word[0];
      end

      if (fetch_start) begin
        swap_seen <= 1'b0;
      end else if (swap_event) begin
        swap_seen <= 1'b1;
      end
    end
  end

  assign kept_match = kept_valid && far_smp_rst_n && (lookup_beam == kept_beam) &&
                      (lookup_word[7:1] == kept_pair);

  assign lookup_hit  = kept_match && ((lookup_word[0] == kept_lsb) ? lookup_half : ahead_valid);
  assign lookup_data = kept_data[{lookup_word[0], lookup_half}];
  assign fetch_data  = kept_data[{fetch_word[0], fetch_half}];

  // ==========================================================================
  // Sample side
  // ==========================================================================

  logic       take;
  logic       ready;
  logic [1:0] beam_q;
  logic [6:0] pair_q;
  logic [1:0] issue_count;
  logic [1:0] receive_count;
  logic       issuing;
  logic       granted;
  logic       received;

  logic [63:0] word;

  // Only the engine that is asked grants, and the others drive 0, so the
  // grants, valid bits and words are merged without a beam select.
  assign granted  = |host_ready;
  assign received = |host_data_valid;
  assign word     = host_data[0] | host_data[1] | host_data[2] | host_data[3];

  kpb_handshake_respond u_respond (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .far_rst_n (far_hrst_n),
    .req_async (req),
    .ready     (ready),
    .ack       (ack),
    .take      (take),
    /* verilator lint_off PINCONNECTEMPTY */
    .commit    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The fabric holds its address registers while the request is high
  always_ff @(posedge smp_clk) begin
    if (take) begin
      beam_q    <= fetch_beam;
      pair_q    <= fetch_word[7:1];
      host_bank <= readout_bank;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      issue_count   <= 2'd2;
      receive_count <= 2'd2;
    end else if (take) begin
      issue_count   <= 2'd0;
      receive_count <= 2'd0;
    end else begin
      if (issuing && granted) begin
        issue_count <= issue_count + 2'd1;
      end
      if (received && !receive_count[1]) begin
        receive_count <= receive_count + 2'd1;
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    if (received && !receive_count[1]) begin
      response[receive_count[0]] <= word;
    end
  end

  assign issuing   = !issue_count[1];
  assign host_word = {pair_q, issue_count[0]};
  assign ready     = receive_count[1];

  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      host_valid[beam] = issuing && (beam_q == beam[1:0]);
    end
  end

endmodule
