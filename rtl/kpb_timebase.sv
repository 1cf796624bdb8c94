// ----------------------------------------------------------------------------
// kpb_timebase.sv
// Window, slot and integration counters with tag table
// ----------------------------------------------------------------------------
module kpb_timebase (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      slot_windows,
  output logic            win_start_next,
  output logic            win_start,
  output logic [1:0]      win_tag,
  output logic [3:0]      tag_bank,
  output logic [3:0][3:0] tag_slot,
  output logic            int_strobe,
  output logic            readout_bank
);

  logic [7:0] cycle_count;

  // Window that starts at the next win_start
  logic [7:0] next_window;
  logic [3:0] next_slot;
  logic       next_parity;
  logic [1:0] next_tag;
  logic       next_first;
  logic       last_in_slot;

  // Integration boundary, one and two windows back
  logic       boundary_1;
  logic       boundary_2;

  assign win_start_next = (cycle_count == 8'hFF);
  assign last_in_slot   = (next_window >= slot_windows - 8'd1);

  // ==========================================================================
  // Window start
  // ==========================================================================

  // The count resets to 255 so that the first win_start is in cycle 2, the
  // first active edge after the synchronized reset is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'hFF;
      win_start   <= 1'b0;
      win_tag     <= 2'd0;
      tag_bank    <= 4'd0;
      tag_slot    <= '0;
      boundary_1  <= 1'b0;
      boundary_2  <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      win_start   <= win_start_next;
      if (win_start_next) begin
        win_tag            <= next_tag;
        tag_bank[next_tag] <= next_parity;
        tag_slot[next_tag] <= next_slot;
        boundary_1         <= next_first;
        boundary_2         <= boundary_1;
      end
    end
  end

  // ==========================================================================
  // Next window
  // ==========================================================================

  // Advanced in the cycle after win_start, so that an applied SLOT_WINDOWS
  // already counts for the window after the one that just started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= 8'd0;
      next_slot   <= 4'd0;
      next_parity <= 1'b0;
      next_tag    <= 2'd0;
      next_first  <= 1'b0;
    end else if (win_start) begin
      next_tag <= next_tag + 2'd1;
      if (last_in_slot) begin
        next_window <= 8'd0;
        next_slot   <= next_slot + 4'd1;
        if (next_slot == 4'd15) begin
          next_parity <= !next_parity;
          next_first  <= 1'b1;
        end else begin
          next_first <= 1'b0;
        end
      end else begin
        next_window <= next_window + 8'd1;
        next_first  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank swap
  // ==========================================================================

  // Two windows after the first window of an integration starts, every
  // release of the previous integration has landed in its bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_strobe   <= 1'b0;
      readout_bank <= 1'b0;
    end else begin
      int_strobe <= win_start_next && boundary_2;
      if (win_start_next && boundary_2) begin
        readout_bank <= !next_parity;
      end
    end
  end

endmodule
