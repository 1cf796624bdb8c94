// ----------------------------------------------------------------------------
// kpb_kurtosis.sv
// Exact sequential kurtosis test of one window
// ----------------------------------------------------------------------------

module kpb_kurtosis (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,     // one-cycle pulse, operands held until done
  input  logic [8:0]         n,         // unblanked valid samples
  input  logic signed [17:0] v_s1,
  input  logic        [26:0] v_s2,
  input  logic signed [35:0] v_s3,
  input  logic        [44:0] v_s4,
  input  logic signed [17:0] h_s1,
  input  logic        [26:0] h_s2,
  input  logic signed [35:0] h_s3,
  input  logic        [44:0] h_s4,
  input  logic        [15:0] k_lo,
  input  logic        [15:0] k_hi,
  input  logic        [15:0] a_min,     // 0 counts as 1
  input  logic        [8:0]  n_min,
  output logic               done,      // one-cycle pulse 93 cycles after start, limit 150
  output logic               pass       // valid with done, held until the next start
);
  localparam int W = 54;            // accumulator width
  localparam int LAST_PC = 44;      // last op per polarization
  localparam int POL_PC = 2;        // first op per polarization

  // ==========================================================================
  // Microcode
  // ==========================================================================
  typedef enum logic [3:0] {
    AS_ZERO, AS_N, AS_S1, AS_S20, AS_S21, AS_A0, AS_A1, AS_NN, AS_KLO, AS_KHI
  } asel_e;

  typedef enum logic [4:0] {
    BS_ZERO, BS_N, BS_S1, BS_S20, BS_S21, BS_S30, BS_S31, BS_S40, BS_S41, BS_S42,
    BS_A0, BS_A1, BS_C0, BS_C1, BS_C2, BS_C3, BS_Q0, BS_Q1, BS_Q2, BS_Q3
  } bsel_e;

  typedef enum logic [3:0] {
    D_NONE, D_A0, D_A1, D_A2, D_C0, D_C1, D_C2, D_C3,
    D_Q0, D_Q1, D_Q2, D_Q3, D_NN, D_DS
  } dest_e;

  typedef struct packed {
    asel_e       asel;
    bsel_e       bsel;
    logic        sub;     // subtract the product
    logic [1:0]  sh;      // product shift 0, 1, 2 or 12
    logic        clr;     // accumulator starts from 0
    logic        shf;     // emit the low limb and shift before adding
    logic        efirst;  // limb 0 of its phase
    dest_e       dest;    // emitted limb destination
  } uop_t;

  function automatic uop_t mk(asel_e a, bsel_e b, logic sub, logic [1:0] sh,
                              logic clr, logic shf, logic efirst, dest_e dest);
    uop_t u;
    u.asel = a; u.bsel = b; u.sub = sub; u.sh = sh;
    u.clr = clr; u.shf = shf; u.efirst = efirst; u.dest = dest;
    return u;
  endfunction

  localparam logic [1:0] SH0 = 2'd0, SH1 = 2'd1, SH2 = 2'd2, SH12 = 2'd3;

  // The bounds k_lo*A^2 <= 4096*B <= k_hi*A^2 are tested through
  // C = N*S4 - 4*S1*S3 + 3*S2^2 and the identity B = N^2*C - 3*A^2, as
  // D_lo = 4096*N^2*C - K'_lo*A^2 >= 0 and D_hi = K'_hi*A^2 - 4096*N^2*C >= 0
  // with K' = k + 12288. A and C are taken as unsigned limbs because C <= 0
  // already fails the test for any A >= 1.
  //
  // Columns are listed low to high. The first op of each column sets shf,
  // which emits the previous column.
  function automatic uop_t rom(input logic [5:0] pc);
    unique case (pc)
      // NN = N*N, one limb
      6'd0:  rom = mk(AS_N,    BS_N,    0, SH0,  1, 0, 0, D_NONE);
      6'd1:  rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 1, D_NN);
      // A = N*S2 - S1^2
      6'd2:  rom = mk(AS_N,    BS_S20,  0, SH0,  1, 0, 0, D_NONE);
      6'd3:  rom = mk(AS_S1,   BS_S1,   1, SH0,  0, 0, 0, D_NONE);
      6'd4:  rom = mk(AS_N,    BS_S21,  0, SH0,  0, 1, 1, D_A0);
      6'd5:  rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_A1);
      6'd6:  rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_A2);
      // C = N*S4 - 4*S1*S3 + 3*S2^2, factors 3 and 6 as two shifted products
      6'd7:  rom = mk(AS_N,    BS_S40,  0, SH0,  1, 0, 0, D_NONE);
      6'd8:  rom = mk(AS_S20,  BS_S20,  0, SH1,  0, 0, 0, D_NONE);
      6'd9:  rom = mk(AS_S20,  BS_S20,  0, SH0,  0, 0, 0, D_NONE);
      6'd10: rom = mk(AS_S1,   BS_S30,  1, SH2,  0, 0, 0, D_NONE);
      6'd11: rom = mk(AS_N,    BS_S41,  0, SH0,  0, 1, 1, D_C0);
      6'd12: rom = mk(AS_S20,  BS_S21,  0, SH2,  0, 0, 0, D_NONE);
      6'd13: rom = mk(AS_S20,  BS_S21,  0, SH1,  0, 0, 0, D_NONE);
      6'd14: rom = mk(AS_S1,   BS_S31,  1, SH2,  0, 0, 0, D_NONE);
      6'd15: rom = mk(AS_N,    BS_S42,  0, SH0,  0, 1, 0, D_C1);
      6'd16: rom = mk(AS_S21,  BS_S21,  0, SH1,  0, 0, 0, D_NONE);
      6'd17: rom = mk(AS_S21,  BS_S21,  0, SH0,  0, 0, 0, D_NONE);
      6'd18: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_C2);
      6'd19: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_C3);
      // Q = A^2
      6'd20: rom = mk(AS_A0,   BS_A0,   0, SH0,  1, 0, 0, D_NONE);
      6'd21: rom = mk(AS_A0,   BS_A1,   0, SH1,  0, 1, 1, D_Q0);
      6'd22: rom = mk(AS_A1,   BS_A1,   0, SH0,  0, 1, 0, D_Q1);
      6'd23: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_Q2);
      6'd24: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_Q3);
      // D_lo = 4096*NN*C - K'_lo*Q
      6'd25: rom = mk(AS_NN,   BS_C0,   0, SH12, 1, 0, 0, D_NONE);
      6'd26: rom = mk(AS_KLO,  BS_Q0,   1, SH0,  0, 0, 0, D_NONE);
      6'd27: rom = mk(AS_NN,   BS_C1,   0, SH12, 0, 1, 1, D_NONE);
      6'd28: rom = mk(AS_KLO,  BS_Q1,   1, SH0,  0, 0, 0, D_NONE);
      6'd29: rom = mk(AS_NN,   BS_C2,   0, SH12, 0, 1, 0, D_NONE);
      6'd30: rom = mk(AS_KLO,  BS_Q2,   1, SH0,  0, 0, 0, D_NONE);
      6'd31: rom = mk(AS_NN,   BS_C3,   0, SH12, 0, 1, 0, D_NONE);
      6'd32: rom = mk(AS_KLO,  BS_Q3,   1, SH0,  0, 0, 0, D_NONE);
      6'd33: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_NONE);
      6'd34: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_DS);
      // D_hi = K'_hi*Q - 4096*NN*C
      6'd35: rom = mk(AS_NN,   BS_C0,   1, SH12, 1, 0, 0, D_NONE);
      6'd36: rom = mk(AS_KHI,  BS_Q0,   0, SH0,  0, 0, 0, D_NONE);
      6'd37: rom = mk(AS_NN,   BS_C1,   1, SH12, 0, 1, 1, D_NONE);
      6'd38: rom = mk(AS_KHI,  BS_Q1,   0, SH0,  0, 0, 0, D_NONE);
      6'd39: rom = mk(AS_NN,   BS_C2,   1, SH12, 0, 1, 0, D_NONE);
      6'd40: rom = mk(AS_KHI,  BS_Q2,   0, SH0,  0, 0, 0, D_NONE);
      6'd41: rom = mk(AS_NN,   BS_C3,   1, SH12, 0, 1, 0, D_NONE);
      6'd42: rom = mk(AS_KHI,  BS_Q3,   0, SH0,  0, 0, 0, D_NONE);
      6'd43: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_NONE);
      6'd44: rom = mk(AS_ZERO, BS_ZERO, 0, SH0,  0, 1, 0, D_DS);
      default: rom = mk(AS_ZERO, BS_ZERO, 0, SH0, 0, 0, 0, D_NONE);
    endcase
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic       run;
  logic [5:0] pc;
  logic       pol;      // 0: V, 1: H
  logic       issue_last;

  assign issue_last = pol && (pc == 6'(LAST_PC));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pc  <= '0;
      pol <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
      pc  <= '0;
      pol <= 1'b0;
    end else if (run) begin
      if (pc == 6'(LAST_PC)) begin
        pc  <= 6'(POL_PC);
        pol <= 1'b1;
        if (pol) run <= 1'b0;
      end else begin
        pc <= pc + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Result limb register file
  // ==========================================================================
  logic [17:0] rf_a0, rf_a1, rf_nn;
  logic [17:0] rf_c [4];
  logic [17:0] rf_q [4];

  // ==========================================================================
  // Operand selection
  // ==========================================================================
  uop_t u;
  assign u = rom(pc);

  logic signed [17:0] p_s1;
  logic        [26:0] p_s2;
  logic signed [35:0] p_s3;
  logic        [44:0] p_s4;
  assign p_s1 = pol ? h_s1 : v_s1;
  assign p_s2 = pol ? h_s2 : v_s2;
  assign p_s3 = pol ? h_s3 : v_s3;
  assign p_s4 = pol ? h_s4 : v_s4;

  // K' = k + 3*4096 needs only a 5-bit add on bits 15 to 12.
  logic [16:0] kp_lo, kp_hi;
  assign kp_lo = {5'({1'b0, k_lo[15:12]} + 5'd3), k_lo[11:0]};
  assign kp_hi = {5'({1'b0, k_hi[15:12]} + 5'd3), k_hi[11:0]};

  logic [17:0] a_mux, b_mux;
  always_comb begin
    unique case (u.asel)
      AS_N:    a_mux = {9'd0, n};
      AS_S1:   a_mux = p_s1;
      AS_S20:  a_mux = p_s2[17:0];
      AS_S21:  a_mux = {9'd0, p_s2[26:18]};
      AS_A0:   a_mux = rf_a0;
      AS_A1:   a_mux = rf_a1;
      AS_NN:   a_mux = rf_nn;
      AS_KLO:  a_mux = {1'b0, kp_lo};
      AS_KHI:  a_mux = {1'b0, kp_hi};
      default: a_mux = '0;
    endcase
    unique case (u.bsel)
      BS_N:    b_mux = {9'd0, n};
      BS_S1:   b_mux = p_s1;
      BS_S20:  b_mux = p_s2[17:0];
      BS_S21:  b_mux = {9'd0, p_s2[26:18]};
      BS_S30:  b_mux = p_s3[17:0];
      BS_S31:  b_mux = p_s3[35:18];
      BS_S40:  b_mux = p_s4[17:0];
      BS_S41:  b_mux = p_s4[35:18];
      BS_S42:  b_mux = {9'd0, p_s4[44:36]};
      BS_A0:   b_mux = rf_a0;
      BS_A1:   b_mux = rf_a1;
      BS_C0:   b_mux = rf_c[0];
      BS_C1:   b_mux = rf_c[1];
      BS_C2:   b_mux = rf_c[2];
      BS_C3:   b_mux = rf_c[3];
      BS_Q0:   b_mux = rf_q[0];
      BS_Q1:   b_mux = rf_q[1];
      BS_Q2:   b_mux = rf_q[2];
      BS_Q3:   b_mux = rf_q[3];
      default: b_mux = '0;
    endcase
  end

  // Issue registers
  logic [17:0] o_a, o_b;
  logic        o_sa, o_sb, o_sub;
  logic [1:0]  o_sh;
  logic        o_vld, o_clr, o_shf, o_efirst, o_last;
  dest_e       o_dest;

  always_ff @(posedge clk) begin
    o_a    <= a_mux;
    o_b    <= b_mux;
    o_sa   <= (u.asel == AS_S1);
    o_sb   <= (u.bsel == BS_S1) || (u.bsel == BS_S31);
    o_sub  <= u.sub;
    o_sh   <= u.sh;
    o_clr  <= u.clr;
    o_shf  <= u.shf;
    o_efirst <= u.efirst;
    o_dest <= u.dest;
    o_last <= issue_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) o_vld <= 1'b0;
    else        o_vld <= run && !start;
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================
  logic [W-1:0] t_s, t_c;
  kpb_kmul #(.W(W)) u_mul (
    .a(o_a), .b(o_b), .sa(o_sa), .sb(o_sb), .sub(o_sub), .sh(o_sh),
    .s(t_s), .c(t_c)
  );

  logic [W-1:0] m_s, m_c;
  logic         m_vld, m_clr, m_shf, m_efirst, m_last;
  dest_e        m_dest;

  always_ff @(posedge clk) begin
    m_s      <= t_s;
    m_c      <= t_c;
    m_clr    <= o_clr;
    m_shf    <= o_shf;
    m_efirst <= o_efirst;
    m_dest   <= o_dest;
    m_last   <= o_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) m_vld <= 1'b0;
    else        m_vld <= o_vld && !start;
  end

  // ==========================================================================
  // Column accumulator
  // ==========================================================================
  // The column is kept as six 9-bit segments, the top one signed, with a
  // saved carry into each segment to keep every carry chain within 9 bits.
  // On shf the low 18 bits leave as a limb and the rest shifts right by 18.
  logic [W-1:0] ca;
  logic [5:1]   pcar;

  logic [W-1:0] x_src, x_sum, x_cry;
  logic [5:0]   x_cin;
  logic [W-1:0] x_new;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]   x_cout;       // top carry dropped, modulo 2^W
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (m_clr) begin
      x_src = '0;
      x_cin = '0;
    end else if (m_shf) begin
      x_src = {{18{ca[W-1]}}, ca[W-1:18]};
      x_cin = {2'b00, pcar[5:2]};
    end else begin
      x_src = ca;
      x_cin = {pcar[5:1], 1'b0};
    end
    x_sum = x_src ^ m_s ^ m_c;
    x_cry = ((x_src & m_s) | (x_src & m_c) | (m_s & m_c)) << 1;
    for (int i = 0; i < 6; i++) begin
      logic [9:0] t;
      t = {1'b0, x_sum[9*i +: 9]} + {1'b0, x_cry[9*i +: 9]} + 10'(x_cin[i]);
      x_new[9*i +: 9] = t[8:0];
      x_cout[i] = t[9];
    end
  end

  // Emission registers
  logic [17:0] e_lo;
  logic        e_c, e_first, e_last, e_vld;
  dest_e       e_dest;

  always_ff @(posedge clk) begin
    if (m_vld) begin
      ca   <= x_new;
      pcar <= x_cout[4:0];
    end
    e_lo    <= ca[17:0];
    e_c     <= pcar[1];
    e_first <= m_efirst;
    e_dest  <= m_dest;
    e_last  <= m_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) e_vld <= 1'b0;
    else        e_vld <= m_vld && m_shf && !start;
  end

  // ==========================================================================
  // Limb resolve and register file
  // ==========================================================================
  // The emitted limb still lacks the saved carry into bit 9 and the carry
  // out of the previous limb of its phase, and both are added here.
  logic [18:0] r_sum;
  logic        ecar;
  assign r_sum = {1'b0, e_lo} + {9'd0, e_c, 9'd0} + 19'(e_first ? 1'b0 : ecar);

  logic [17:0] r_limb;
  logic        r_vld, r_last;
  dest_e       r_dest;

  always_ff @(posedge clk) begin
    if (e_vld) begin
      ecar <= r_sum[18];
      unique case (e_dest)
        D_A0: rf_a0   <= r_sum[17:0];
        D_A1: rf_a1   <= r_sum[17:0];
        D_C0: rf_c[0] <= r_sum[17:0];
        D_C1: rf_c[1] <= r_sum[17:0];
        D_C2: rf_c[2] <= r_sum[17:0];
        D_C3: rf_c[3] <= r_sum[17:0];
        D_Q0: rf_q[0] <= r_sum[17:0];
        D_Q1: rf_q[1] <= r_sum[17:0];
        D_Q2: rf_q[2] <= r_sum[17:0];
        D_Q3: rf_q[3] <= r_sum[17:0];
        D_NN: rf_nn   <= r_sum[17:0];
        default: ;
      endcase
    end
    r_limb <= r_sum[17:0];
    r_dest <= e_dest;
    r_last <= e_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) r_vld <= 1'b0;
    else        r_vld <= e_vld && !start;
  end

  // ==========================================================================
  // Limb checks
  // ==========================================================================
  // The sign of D is bit 89 of the result, the top bit of limb 4. This is
  // exact because |D| stays below 2^89 whenever the result is used.
  logic f_a, f_c, ok;
  logic ok_nxt, f_a_nxt, f_c_nxt;
  logic limb_nz;
  assign limb_nz = |r_limb;

  always_comb begin
    ok_nxt  = ok;
    f_a_nxt = f_a;
    f_c_nxt = f_c;
    if (r_vld) begin
      unique case (r_dest)
        D_A0: f_a_nxt = (|r_limb[17:16]) || ((r_limb[15:0] >= a_min) && (|r_limb[15:0]));
        D_A1: f_a_nxt = f_a || limb_nz;
        D_A2: ok_nxt  = ok && f_a && !limb_nz;              // A >= max(a_min,1)
        D_C0: f_c_nxt = limb_nz;
        D_C1, D_C2: f_c_nxt = f_c || limb_nz;
        D_C3: ok_nxt  = ok && !r_limb[17] && (f_c || limb_nz);  // C > 0
        D_DS: ok_nxt  = ok && !r_limb[17];                  // D >= 0
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok   <= 1'b1;
      f_a  <= 1'b0;
      f_c  <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        ok  <= 1'b1;
        f_a <= 1'b0;
        f_c <= 1'b0;
      end else begin
        ok  <= ok_nxt;
        f_a <= f_a_nxt;
        f_c <= f_c_nxt;
        if (r_vld && r_last) begin
          done <= 1'b1;
          pass <= ok_nxt && (n >= n_min);
        end
      end
    end
  end
endmodule
