// ----------------------------------------------------------------------------
// kpb_ahb_slave.sv
// AHB-Lite slave, register decode and interrupts
// ----------------------------------------------------------------------------
module kpb_ahb_slave (
  input  logic        hclk,
  input  logic        regs_clk,
  input  logic        hresetn,
  input  logic        hrst_n,
  input  logic        release_n,
  input  logic        test_mode,
  input  logic        hsel,
  // Byte lanes, the sequential bit and the upper data bits carry no meaning here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        regs_enable,
  input  logic        far_smp_rst_n,
  input  logic        readout_bank,
  input  logic        swap_event,
  output logic        cfg_write,
  output logic [3:0]  cfg_write_index,
  input  logic        cfg_legal,
  output logic [3:0]  cfg_read_index,
  input  logic [31:0] cfg_read_data,
  output logic        apply_start,
  input  logic        apply_idle,
  input  logic        apply_done,
  output logic        snapshot_start,
  input  logic        snapshot_idle,
  input  logic        snapshot_capture,
  input  logic        snapshot_done,
  output logic [3:0]  counter_index,
  input  logic [31:0] counter_data,
  output logic [1:0]  lookup_beam,
  output logic [7:0]  lookup_word,
  output logic        lookup_half,
  input  logic        lookup_hit,
  input  logic [31:0] lookup_data,
  output logic        fetch_start,
  output logic [1:0]  fetch_beam,
  output logic [7:0]  fetch_word,
  output logic        fetch_half,
  input  logic        fetch_idle,
  input  logic        fetch_done,
  input  logic [31:0] fetch_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_4201;

  // Word addresses, haddr[15:2]
  localparam logic [13:0] W_ID         = 14'h0000;
  localparam logic [13:0] W_STATUS     = 14'h0001;
  localparam logic [13:0] W_APPLY      = 14'h0002;
  localparam logic [13:0] W_SNAPSHOT   = 14'h0003;
  localparam logic [13:0] W_INT_STATUS = 14'h0004;
  localparam logic [13:0] W_INT_ENABLE = 14'h0005;
  localparam logic [13:0] W_CONFIG     = 14'h0008;
  localparam logic [13:0] W_CONFIG_END = 14'h0015;

  typedef enum logic [2:0] {
    T_READ,
    T_APPLY,
    T_SNAPSHOT,
    T_INT_STATUS,
    T_INT_ENABLE,
    T_CONFIG,
    T_BANK,
    T_ERROR
  } target_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE,
    S_APPLY,
    S_SNAPSHOT,
    S_READ,
    S_FETCH,
    S_ERROR
  } state_t;

  state_t      state;
  target_t     target;
  target_t     dp_target;
  logic [10:0] dp_addr;
  logic [13:0] word_addr;
  logic        accept;
  logic        ready;
  logic        error;
  logic        refused;
  logic        refused_last;
  logic [1:0]  settle;
  logic        settled;
  logic        smp_in_reset;
  logic [31:0] read_value;
  logic [2:0]  int_status;
  logic [2:0]  int_enable;
  logic [2:0]  int_set;
  logic [2:0]  int_clear;
  logic        is_config;
  logic        is_counter;
  logic        dp_config;
  logic        dp_counter;
  logic        is_bank;
  logic        write_ok;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  assign word_addr  = haddr[15:2];
  assign accept     = hsel && hready && htrans[1];
  assign is_config  = (word_addr >= W_CONFIG) && (word_addr <= W_CONFIG_END);
  assign is_counter = (word_addr[13:4] == 10'h004);
  assign is_bank    = (word_addr[13:11] == 3'b001);
  assign write_ok   = (hsize == 3'b010);

  always_comb begin
    target = T_ERROR;
    if (hwrite) begin
      if (word_addr == W_APPLY) begin
        target = T_APPLY;
      end else if (word_addr == W_SNAPSHOT) begin
        target = T_SNAPSHOT;
      end else if (word_addr == W_INT_STATUS) begin
        target = T_INT_STATUS;
      end else if (word_addr == W_INT_ENABLE) begin
        target = T_INT_ENABLE;
      end else if (is_config) begin
        target = T_CONFIG;
      end
      if (!write_ok) begin
        target = T_ERROR;
      end
    end else begin
      if ((word_addr <= W_INT_ENABLE) || is_config || is_counter) begin
        target = T_READ;
      end else if (is_bank) begin
        target = T_BANK;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A register read takes one wait state. The read mux reaches registers
  // along the whole east side of the die, which the half period left after
  // the address phase's input delay does not cover, so it is selected from
  // the registered address instead.
  assign cfg_read_index = dp_addr[3:0] - W_CONFIG[3:0];
  assign counter_index  = dp_addr[3:0];
  assign lookup_beam    = haddr[12:11];
  assign lookup_word    = haddr[10:3];
  assign lookup_half    = haddr[2];

  always_comb begin
    if (dp_config) begin
      read_value = cfg_read_data;
    end else if (dp_counter) begin
      read_value = counter_data;
    end else begin
      case (dp_addr[2:0])
        W_ID[2:0]:         read_value = ID_VALUE;
        W_STATUS[2:0]:     read_value = {28'd0, !snapshot_idle, !far_smp_rst_n, !apply_idle, readout_bank};
        W_INT_STATUS[2:0]: read_value = {29'd0, int_status};
        W_INT_ENABLE[2:0]: read_value = {29'd0, int_enable};
        default:           read_value = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign cfg_write_index = dp_addr[3:0] - W_CONFIG[3:0];
  assign fetch_beam      = dp_addr[10:9];
  assign fetch_word      = dp_addr[8:1];
  assign fetch_half      = dp_addr[0];

  // The synchronizers from the sample domain restart with the fabric reset
  // and are read again only from the third edge after its release. Until
  // then a read waits, and an access that needs the sample domain waits
  // rather than end with ERROR.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled      = settle[1];
  assign smp_in_reset = settled && !far_smp_rst_n;

  assign cfg_write      = (state == S_WRITE) && (dp_target == T_CONFIG);
  assign apply_start    = (state == S_APPLY) && apply_idle && far_smp_rst_n;
  assign snapshot_start = (state == S_SNAPSHOT) && snapshot_idle && far_smp_rst_n;
  assign fetch_start    = (state == S_FETCH) && fetch_idle && far_smp_rst_n;
  assign regs_enable    = (state == S_WRITE) || snapshot_capture;

  // An ERROR is two cycles with hresp high, hreadyout low in the first.
  // Writes always take one wait state so that hwdata can be checked before
  // the response is driven from a register. The response registers reset to
  // a ready OKAY, as AHB-Lite asks of a slave in reset.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state      <= S_IDLE;
      ready      <= 1'b1;
      error      <= 1'b0;
      hrdata     <= 32'd0;
      dp_target  <= T_READ;
      dp_addr    <= 11'd0;
      dp_config  <= 1'b0;
      dp_counter <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          ready <= 1'b1;
          error <= 1'b0;
          if (accept) begin
            dp_target  <= target;
            dp_addr    <= word_addr[10:0];
            dp_config  <= is_config;
            dp_counter <= is_counter;
            if (target == T_ERROR) begin
              ready <= 1'b0;
              error <= 1'b1;
              state <= S_ERROR;
            end else if (target == T_BANK) begin
              if (smp_in_reset) begin
                ready <= 1'b0;
                error <= 1'b1;
                state <= S_ERROR;
              end else if (lookup_hit) begin
                hrdata <= lookup_data;
              end else begin
                ready <= 1'b0;
                state <= S_FETCH;
              end
            end else if (hwrite) begin
              ready <= 1'b0;
              state <= S_WRITE;
            end else begin
              ready <= 1'b0;
              state <= S_READ;
            end
          end
        end

        S_READ: begin
          if (settled) begin
            hrdata <= read_value;
            ready  <= 1'b1;
            state  <= S_IDLE;
          end
        end

        S_WRITE: begin
          if (((dp_target == T_CONFIG) && !cfg_legal) ||
              (((dp_target == T_APPLY) || (dp_target == T_SNAPSHOT)) && hwdata[0] && smp_in_reset)) begin
            error <= 1'b1;
            state <= S_ERROR;
          end else if ((dp_target == T_APPLY) && hwdata[0]) begin
            state <= S_APPLY;
          end else if ((dp_target == T_SNAPSHOT) && hwdata[0]) begin
            state <= S_SNAPSHOT;
          end else begin
            ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_APPLY: begin
          if (smp_in_reset) begin
            error <= 1'b1;
            state <= S_ERROR;
          end else if (apply_done) begin
            ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_SNAPSHOT: begin
          if (smp_in_reset) begin
            error <= 1'b1;
            state <= S_ERROR;
          end else if (snapshot_done) begin
            ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_FETCH: begin
          if (smp_in_reset) begin
            error <= 1'b1;
            state <= S_ERROR;
          end else if (fetch_done) begin
            hrdata <= fetch_data;
            ready  <= 1'b1;
            state  <= S_IDLE;
          end
        end

        default: begin
          ready <= 1'b1;
          error <= 1'b1;
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Address phases in reset
  // ==========================================================================

  // A master may start a transfer at the first edge that samples hresetn
  // high, while the synchronizer still holds this slave in reset for two
  // edges. Such an address phase is answered with an ERROR and has no effect.
  // These two flops have no reset, because they must act at those edges. Each
  // loads a defined value at every edge, since a master in reset drives IDLE.
  // The release is taken ahead of the test bypass, as the raw port must not
  // reach them. In test_mode the slave's own reset follows the port, so it
  // takes those address phases itself and nothing is refused.
  always_ff @(posedge hclk) begin
    refused      <= accept && !release_n && !test_mode;
    refused_last <= refused;
  end

  // The port itself masks the refusal, so that none of it outlives the
  // assertion of hresetn. With the master IDLE in reset both flops are low
  // by the release, which therefore never changes the response.
  assign hreadyout = ready && !(refused && hresetn);
  assign hresp     = error || ((refused || refused_last) && hresetn);

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  // A new event wins over a clear of the same bit in one cycle
  assign int_set   = {(state == S_APPLY) && apply_done, swap_event && int_status[0], swap_event};
  assign int_clear = ((state == S_WRITE) && (dp_target == T_INT_STATUS)) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      int_status <= 3'd0;
      irq        <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      irq        <= |(int_status & int_enable);
    end
  end

  always_ff @(posedge regs_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      int_enable <= 3'd0;
    end else if ((state == S_WRITE) && (dp_target == T_INT_ENABLE)) begin
      int_enable <= hwdata[2:0];
    end
  end

endmodule
