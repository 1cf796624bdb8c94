// ----------------------------------------------------------------------------
// kpb_config.sv
// Shadow, staged and applied configuration
// ----------------------------------------------------------------------------
module kpb_config (
  // Fabric side
  input  logic        hclk,
  input  logic        regs_clk,
  input  logic        hrst_n,
  input  logic        far_smp_rst_n,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [15:0] write_data,
  output logic        write_legal,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  input  logic        apply_start,
  output logic        apply_idle,
  output logic        apply_done,
  // Sample side
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        far_hrst_n,
  input  logic        win_start_next,
  output logic        cfg_update,
  output logic [7:0]  cfg_delay,
  output logic [7:0]  cfg_pre,
  output logic [7:0]  cfg_post,
  output logic [7:0]  cfg_thresh,
  output logic [3:0]  cfg_alpha,
  output logic [15:0] cfg_seed,
  output logic [11:0] cfg_blank_max,
  output logic [7:0]  cfg_pause,
  output logic [15:0] cfg_k_lo,
  output logic [15:0] cfg_k_hi,
  output logic [15:0] cfg_a_min,
  output logic [8:0]  cfg_n_min,
  output logic [7:0]  slot_windows,
  output logic [6:0]  combine
);

  // Register indices from 0x0020 upwards
  localparam logic [3:0] DELAY        = 4'd0;
  localparam logic [3:0] PRE          = 4'd1;
  localparam logic [3:0] POST         = 4'd2;
  localparam logic [3:0] THRESH       = 4'd3;
  localparam logic [3:0] ALPHA        = 4'd4;
  localparam logic [3:0] SEED         = 4'd5;
  localparam logic [3:0] BLANK_MAX    = 4'd6;
  localparam logic [3:0] PAUSE        = 4'd7;
  localparam logic [3:0] K_LO         = 4'd8;
  localparam logic [3:0] K_HI         = 4'd9;
  localparam logic [3:0] A_MIN        = 4'd10;
  localparam logic [3:0] N_MIN        = 4'd11;
  localparam logic [3:0] SLOT_WINDOWS = 4'd12;
  localparam logic [3:0] COMBINE      = 4'd13;

  // Packed order of every field across the crossing
  localparam int WIDTH = 144;

  localparam logic [WIDTH-1:0] DEFAULTS = {
    8'd250,       // delay
    8'd64,        // pre
    8'd128,       // post
    8'd64,        // thresh
    4'd6,         // alpha
    16'h0400,     // seed
    12'd1024,     // blank_max
    8'd64,        // pause
    16'd8192,     // k_lo
    16'd16384,    // k_hi
    16'd1,        // a_min
    9'd128,       // n_min
    8'd8,         // slot_windows
    7'h1F         // combine
  };

  logic req;
  logic ack;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [7:0]  shadow_delay;
  logic [7:0]  shadow_pre;
  logic [7:0]  shadow_post;
  logic [7:0]  shadow_thresh;
  logic [3:0]  shadow_alpha;
  logic [15:0] shadow_seed;
  logic [11:0] shadow_blank_max;
  logic [7:0]  shadow_pause;
  logic [15:0] shadow_k_lo;
  logic [15:0] shadow_k_hi;
  logic [15:0] shadow_a_min;
  logic [8:0]  shadow_n_min;
  logic [7:0]  shadow_slot_windows;
  logic [6:0]  shadow_combine;
  logic [WIDTH-1:0] shadow;

  // Range checks on the register fields
  always_comb begin
    case (write_index)
      DELAY:        write_legal = (write_data[7:0] >= 8'd16);
      ALPHA:        write_legal = (write_data[3:0] >= 4'd1) && (write_data[3:0] <= 4'd12);
      N_MIN:        write_legal = (write_data[8:0] <= 9'd256);
      SLOT_WINDOWS: write_legal = (write_data[7:0] >= 8'd8);
      default:      write_legal = 1'b1;
    endcase
  end

  always_ff @(posedge regs_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      {shadow_delay, shadow_pre, shadow_post, shadow_thresh, shadow_alpha,
       shadow_seed, shadow_blank_max, shadow_pause, shadow_k_lo, shadow_k_hi,
       shadow_a_min, shadow_n_min, shadow_slot_windows, shadow_combine} <= DEFAULTS;
    end else if (write_enable && write_legal) begin
      case (write_index)
        DELAY:        shadow_delay        <= write_data[7:0];
        PRE:          shadow_pre          <= write_data[7:0];
        POST:         shadow_post         <= write_data[7:0];
        THRESH:       shadow_thresh       <= write_data[7:0];
        ALPHA:        shadow_alpha        <= write_data[3:0];
        SEED:         shadow_seed         <= write_data[15:0];
        BLANK_MAX:    shadow_blank_max    <= write_data[11:0];
        PAUSE:        shadow_pause        <= write_data[7:0];
        K_LO:         shadow_k_lo         <= write_data[15:0];
        K_HI:         shadow_k_hi         <= write_data[15:0];
        A_MIN:        shadow_a_min        <= write_data[15:0];
        N_MIN:        shadow_n_min        <= write_data[8:0];
        SLOT_WINDOWS: shadow_slot_windows <= write_data[7:0];
        default:      shadow_combine      <= write_data[6:0];
      endcase
    end
  end

  assign shadow = {shadow_delay, shadow_pre, shadow_post, shadow_thresh, shadow_alpha,
                   shadow_seed, shadow_blank_max, shadow_pause, shadow_k_lo, shadow_k_hi,
                   shadow_a_min, shadow_n_min, shadow_slot_windows, shadow_combine};

  always_comb begin
    case (read_index)
      DELAY:        read_data = {24'd0, shadow_delay};
      PRE:          read_data = {24'd0, shadow_pre};
      POST:         read_data = {24'd0, shadow_post};
      THRESH:       read_data = {24'd0, shadow_thresh};
      ALPHA:        read_data = {28'd0, shadow_alpha};
      SEED:         read_data = {16'd0, shadow_seed};
      BLANK_MAX:    read_data = {20'd0, shadow_blank_max};
      PAUSE:        read_data = {24'd0, shadow_pause};
      K_LO:         read_data = {16'd0, shadow_k_lo};
      K_HI:         read_data = {16'd0, shadow_k_hi};
      A_MIN:        read_data = {16'd0, shadow_a_min};
      N_MIN:        read_data = {23'd0, shadow_n_min};
      SLOT_WINDOWS: read_data = {24'd0, shadow_slot_windows};
      COMBINE:      read_data = {25'd0, shadow_combine};
      default:      read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Apply request
  // ==========================================================================

  kpb_handshake_request u_request (
    .clk       (hclk),
    .rst_n     (hrst_n),
    .far_rst_n (far_smp_rst_n),
    .start     (apply_start),
    .ack_async (ack),
    .req       (req),
    .idle      (apply_idle),
    /* verilator lint_off PINCONNECTEMPTY */
    .capture   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done      (apply_done)
  );

  // ==========================================================================
  // Staging and applied registers
  // ==========================================================================

  logic             take;
  logic             commit;
  logic             staged;
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] applied;

  kpb_handshake_respond u_respond (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .far_rst_n (far_hrst_n),
    .req_async (req),
    .ready     (1'b1),
    .ack       (ack),
    .take      (take),
    .commit    (commit)
  );

  // The shadows hold still while the request is high, because the fabric
  // side lets no write through until the apply completes.
  always_ff @(posedge smp_clk) begin
    if (take) begin
      pending <= shadow;
    end
  end

  // A new copy withdraws the staged one until it is validated itself
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      staged <= 1'b0;
    end else if (take) begin
      staged <= 1'b0;
    end else if (commit) begin
      staged <= 1'b1;
    end else if (win_start_next) begin
      staged <= 1'b0;
    end
  end

  // Loaded at the edge that raises win_start. cfg_update marks that cycle.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      applied    <= DEFAULTS;
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= win_start_next && staged;
      if (win_start_next && staged) begin
        applied <= pending;
      end
    end
  end

  assign {cfg_delay, cfg_pre, cfg_post, cfg_thresh, cfg_alpha, cfg_seed, cfg_blank_max,
          cfg_pause, cfg_k_lo, cfg_k_hi, cfg_a_min, cfg_n_min, slot_windows, combine} = applied;

endmodule
