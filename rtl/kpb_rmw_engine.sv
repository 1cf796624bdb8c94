// ----------------------------------------------------------------------------
// kpb_rmw_engine.sv
// Record accumulation into one beam's two moment banks
// ----------------------------------------------------------------------------
module kpb_rmw_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            rec_valid,
  input  logic            rec_edge,
  input  logic [1:0]      rec_tag,
  input  logic [3:0]      rec_index,
  input  logic [63:0]     rec_data,
  input  logic [3:0]      tag_bank,
  input  logic [3:0][3:0] tag_slot,
  input  logic            clear,
  input  logic            clear_bank,
  input  logic            host_valid,
  input  logic            host_bank,
  input  logic [7:0]      host_word,
  output logic            host_ready,
  output logic            host_data_valid,
  output logic [63:0]     host_data
);

  logic eclk;
  logic enable;
  logic take;
  logic phase;

  // Record stage
  logic        rec_q_valid;
  logic        rec_q_bank;
  logic [7:0]  rec_q_addr;
  logic [63:0] rec_q_data;
  logic        issue;

  // Read stage, two cycles deep
  logic        read_valid;
  logic        select_valid;
  logic        read_bank;
  logic        read_written;
  logic [7:0]  read_addr;
  logic [63:0] read_data;

  // Select stage
  logic        select_bank;
  logic [7:0]  select_addr;
  logic [63:0] addend;
  logic [63:0] record_word;

  // Add stages, low half then high half
  logic        low_valid;
  logic        high_valid;
  logic        low_carry;
  logic [31:0] low_sum;

  // Write stage
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [63:0] write_sum;

  // Host read pipeline
  logic        host_valid_1;
  logic        host_valid_2;
  logic        host_bank_1;
  logic        host_bank_2;
  logic        host_written_1;
  logic        host_written_2;
  logic        pair_written;

  logic [31:0]      written;
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_host;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_rdata;

  assign take  = rec_valid && rec_edge;
  assign issue = rec_q_valid && !phase;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign enable = take || rec_q_valid || read_valid || select_valid || low_valid ||
                  high_valid || write_valid ||
                  host_valid || host_valid_1 || host_valid_2 || host_data_valid ||
                  clear;

  kpb_clock_gate u_gate_engine (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (eclk)
  );

  // ==========================================================================
  // Bank port selection
  // ==========================================================================

  // Engine reads fall in even cycles and writes five cycles later in odd
  // ones, so they never meet. A host read waits for a cycle in which the
  // engine leaves its bank alone.
  assign bank_read  = {issue && rec_q_bank, issue && !rec_q_bank};
  assign bank_write = {write_valid && write_bank, write_valid && !write_bank};
  assign host_ready = host_valid && !bank_read[host_bank] && !bank_write[host_bank];
  assign bank_host  = {host_ready && host_bank, host_ready && !host_bank};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_write[bank]) begin
        bank_addr[bank] = write_addr;
      end else if (bank_read[bank]) begin
        bank_addr[bank] = rec_q_addr;
      end else begin
        bank_addr[bank] = host_word;
      end
    end
  end

  kpb_sram_1p_256x64 u_bank0 (
    .clk     (eclk),
    .enable  (bank_read[0] || bank_write[0] || bank_host[0]),
    .write   (bank_write[0]),
    .read    (bank_read[0] || bank_host[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_sum),
    .rdata_q (bank_rdata[0])
  );

  kpb_sram_1p_256x64 u_bank1 (
    .clk     (eclk),
    .enable  (bank_read[1] || bank_write[1] || bank_host[1]),
    .write   (bank_write[1]),
    .read    (bank_read[1] || bank_host[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_sum),
    .rdata_q (bank_rdata[1])
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      rec_q_valid     <= 1'b0;
      read_valid      <= 1'b0;
      select_valid    <= 1'b0;
      low_valid       <= 1'b0;
      high_valid      <= 1'b0;
      write_valid     <= 1'b0;
      host_valid_1    <= 1'b0;
      host_valid_2    <= 1'b0;
      host_data_valid <= 1'b0;
    end else begin
      phase           <= !phase;
      rec_q_valid     <= take || (rec_q_valid && !issue);
      read_valid      <= issue;
      select_valid    <= read_valid;
      low_valid       <= select_valid;
      high_valid      <= low_valid;
      write_valid     <= high_valid;
      host_valid_1    <= host_ready;
      host_valid_2    <= host_valid_1;
      host_data_valid <= host_valid_2;
    end
  end

  // ==========================================================================
  // Written bits
  // ==========================================================================

  // A slot is written by the last word of its first record, and the bank
  // that becomes active at a swap is cleared.
  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 32'd0;
    end else begin
      if (clear) begin
        written[{clear_bank, 4'd0} +: 16] <= 16'd0;
      end
      if (write_valid && (write_addr[3:0] == 4'd15)) begin
        written[{write_bank, write_addr[7:4]}] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read-modify-write data
  // ==========================================================================

  // A word address never repeats within the five cycles from read to write,
  // because the words of one record have different indexes and the records
  // of one beam are released at least one window apart.
  always_ff @(posedge eclk) begin
    if (take) begin
      rec_q_bank <= tag_bank[rec_tag];
      rec_q_addr <= {tag_slot[rec_tag], rec_index};
      rec_q_data <= rec_data;
    end

    if (issue) begin
      read_bank    <= rec_q_bank;
      read_addr    <= rec_q_addr;
      read_data    <= rec_q_data;
      read_written <= written[{rec_q_bank, rec_q_addr[7:4]}];
    end

    // The written bit gates the read word into a register of its own, so
    // that neither the bank select nor the gate sits ahead of a carry chain.
    if (select_valid) begin
      select_bank <= read_bank;
      select_addr <= read_addr;
      addend      <= read_written ? bank_rdata[read_bank] : 64'd0;
      record_word <= read_data;
    end

    if (low_valid) begin
      {low_carry, low_sum} <= {1'b0, addend[31:0]} + {1'b0, record_word[31:0]};
    end

    // The high half is taken from the select registers in the second cycle
    // after they load. Words are issued two cycles apart at the earliest,
    // so the next word replaces them only at the end of that cycle.
    if (high_valid) begin
      write_bank <= select_bank;
      write_addr <= select_addr;
      write_sum  <= {addend[63:32] + record_word[63:32] + {31'd0, low_carry}, low_sum};
    end
  end

  // ==========================================================================
  // Host read
  // ==========================================================================

  // The word is registered before it crosses the bank column. It is taken
  // from bank_rdata in the cycle after the read, as the engine takes its own
  // read data, so a bank read that follows the host read cannot reach it.
  // Outside that cycle the word is 0, so the fetch unit can OR the words of
  // all four engines.
  // The fetch unit reads a pair, even word first, and both words lie in one
  // slot. The odd word takes the written bit sampled with the even one, so
  // that a swap between the two grants, which clears the readout bank's old
  // bits, cannot zero the second word of a pair read from the old bank.
  always_ff @(posedge eclk) begin
    if (host_ready && !host_word[0]) begin
      pair_written <= written[{host_bank, host_word[7:4]}];
    end
    if (host_ready) begin
      host_bank_1    <= host_bank;
      host_written_1 <= host_word[0] ? pair_written : written[{host_bank, host_word[7:4]}];
    end
    host_bank_2    <= host_bank_1;
    host_written_2 <= host_written_1;
  end

  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= 64'd0;
    end else if (host_valid_2 && host_written_2) begin
      host_data <= bank_rdata[host_bank_2];
    end else begin
      host_data <= 64'd0;
    end
  end

endmodule
