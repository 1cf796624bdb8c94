// ----------------------------------------------------------------------------
// rmw_engine_tb.sv
// Unit testbench for kpb_rmw_engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps
module rmw_engine_tb #(
  parameter int CYCLES = 100000,
  parameter int SEED   = 1
);

  localparam int RESET_CYCLES = 6;
  localparam int HOST_IDLE    = 0;
  localparam int HOST_EVEN    = 1;
  localparam int HOST_ODD     = 2;
  localparam int REPORT_LIMIT = 30;
  localparam int RESET_TESTS  = 24;
  localparam int STAGES       = 7;

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            test_mode = 1'b0;
  logic            rec_valid = 1'b0;
  logic            rec_edge = 1'b0;
  logic [1:0]      rec_tag = '0;
  logic [3:0]      rec_index = '0;
  logic [63:0]     rec_data = '0;
  logic [3:0]      tag_bank = '0;
  logic [3:0][3:0] tag_slot = '0;
  logic            clear = 1'b0;
  logic            clear_bank = 1'b0;
  logic            host_valid = 1'b0;
  logic            host_bank = 1'b0;
  logic [7:0]      host_word = '0;
  logic            host_ready;
  logic            host_data_valid;
  logic [63:0]     host_data;

  kpb_rmw_engine dut (.*);

  always #3.676 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Contents in record order, used to form each word at its take
  logic [63:0] content [2][256];
  bit          claimed [2][16];
  bit          model_first;

  // Contents and written bits as a host grant sees them
  logic [63:0] visible [2][256];
  bit          written [2][16];

  // A word taken in cycle t is read in t + 1 or t + 2 and written five
  // cycles later. A host grant never falls in the engine's own access to
  // that bank, so a grant up to t + 6 sees the old word and one from t + 7
  // on sees the new word. The model commits every word at the end of t + 6.
  bit          commit_valid [8];
  bit          commit_bank  [8];
  logic [7:0]  commit_addr  [8];
  logic [63:0] commit_value [8];

  // Takes per bank over the last eight cycles, bit 0 the previous cycle
  logic [7:0]  take_history [2];

  // Bank words as the macros hold them, for the reset checks
  bit          known    [2][256];
  logic [63:0] snapshot [2][256];

  // Takes of the last eight cycles, by cycle modulo 8, undone at a reset
  bit          recent_valid [8];
  int          recent_cycle [8];
  bit          recent_bank  [8];
  logic [7:0]  recent_addr  [8];
  logic [63:0] recent_old   [8];
  bit          recent_known [8];
  logic [63:0] recent_new   [8];

  // Host words due back, by cycle modulo 4
  bit          due_valid  [4];
  logic [63:0] due_value  [4];
  bit          due_either [4];
  bit          due_bank   [4];
  logic [7:0]  due_word   [4];
  int          due_grant  [4];

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int          cycle;
  int          slot_spacing;
  bit          running;
  bit          in_reset;
  int          reset_start;
  int          reset_release;

  // Records
  bit          record_active;
  bit          record_stop;
  bit          record_bank;
  logic [3:0]  record_slot;
  logic [1:0]  record_tag;
  bit          record_fast;
  int          record_word;
  int          record_wait;
  int          record_gap;
  int          last_take;
  bit          hold;
  int          slot_start [2][16];
  logic [3:0]  hot [2][4];
  bit          bank_irregular [2];

  // Sample resets within records
  int          next_reset;
  bit          reset_armed;
  bit          reset_pending;
  bit          record_reset;
  int          reset_word;
  int          reset_at;
  int          reset_check;
  int          slot_check;

  // Host pairs
  int          host_state;
  int          host_gap;
  bit          host_stop;
  bit          pair_bank;
  logic [6:0]  pair_index;
  int          pair_request;
  bit          pair_even_written;
  bit          pair_crossed_clear;
  bit          sweeping;
  bit          sweep_bank;
  int          sweep_pair;
  int          sweeps_left;

  // Swaps
  bit          readout;
  int          next_swap;
  bit          clear_next;
  bit          swap_bank;
  int          quiet_until [2];

  // ==========================================================================
  // Results and coverage
  // ==========================================================================

  int passed;
  int failed;
  int count_first;
  int count_added;
  int count_carry;
  int count_wrap;
  int count_fast;
  int count_written_reads;
  int count_zero_reads;
  int count_waits;
  int count_busy_reads;
  int count_clears;
  int count_swap_pairs;
  int count_swap_late;
  int count_first_write_pairs;
  int count_first_write_zero;
  int count_spacing [7];
  int count_meet;
  int count_irregular_reads;
  int count_resets;
  int count_reset_offset [8];
  int count_reset_stage [STAGES];
  int count_reset_last;

  string stage_name [STAGES] = '{"queue", "read", "bank access", "select", "low add", "high add", "write"};

  task automatic fail(input string text);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d (%0t): %s", cycle, $time, text);
    end
    if (failed == REPORT_LIMIT + 1) begin
      $display("further failures are counted but not shown");
    end
  endtask

  function automatic logic [63:0] random_word();
    return {32'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [63:0] bank_word(input bit bank, input logic [7:0] addr);
    if (bank) return dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    return dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
  endfunction

  // ==========================================================================
  // Record data
  // ==========================================================================

  // Added words are often chosen against the old word, to force a carry
  // across bits 31 and 32, a wrap at 64 bits, or a long propagate run that
  // must not carry.
  function automatic logic [63:0] record_data(input logic [63:0] old, input bit add);
    logic [63:0] data;
    data = random_word();
    if (!add) begin
      if ($urandom_range(0, 3) == 0) data[63:32] = 32'hffff_ffff;
      if ($urandom_range(0, 3) == 0) data[31:0] = 32'hffff_ffff - 32'($urandom_range(0, 255));
      return data;
    end
    case ($urandom_range(0, 9))
      4:       data[31:0] = ~old[31:0] + 32'd1 + 32'($urandom_range(0, 32'h7fff_ffff));
      5:       data = ~old + 64'd1 + 64'($urandom_range(0, 4095));
      6:       data = ~old;
      7:       data[31:0] = ~old[31:0];
      8:       data = ~old + 64'd1;
      9:       data = 64'hffff_ffff_ffff_ffff;
      default: ;
    endcase
    return data;
  endfunction

  // ==========================================================================
  // Planning, at the start of each cycle
  // ==========================================================================

  task automatic start_pair(input bit bank, input logic [6:0] index);
    host_state   = HOST_EVEN;
    pair_bank    = bank;
    pair_index   = index;
    pair_request = cycle;
  endtask

  task automatic choose_hot(input bit bank);
    for (int i = 0; i < 4; i++) hot[bank][i] = 4'($urandom_range(0, 15));
  endtask

  function automatic logic [3:0] written_slot(input bit bank);
    int first;
    first = int'($urandom_range(0, 15));
    for (int i = 0; i < 16; i++) begin
      if (written[bank][(first + i) % 16]) return 4'((first + i) % 16);
    end
    return 4'(first);
  endfunction

  task automatic plan_swap();
    bit swap_due;
    int variant;

    clear = 1'b0;
    clear_bank = 1'($urandom_range(0, 1));

    if (clear_next) begin
      clear = 1'b1;
      clear_bank = swap_bank;
      clear_next = 1'b0;
      return;
    end

    swap_due = running && !in_reset && cycle >= next_swap;
    if (!swap_due || host_state != HOST_IDLE || take_history[readout] != 0 ||
        (record_active && record_bank == readout)) begin
      return;
    end

    // The readout bank becomes active and is cleared
    variant = count_clears % 3;
    swap_bank = readout;
    quiet_until[swap_bank] = cycle + 8;
    case (variant)
      0: begin
        clear = 1'b1;
        clear_bank = swap_bank;
        start_pair(swap_bank, {written_slot(swap_bank), 3'($urandom_range(0, 7))});
      end
      1: begin
        clear_next = 1'b1;
        start_pair(swap_bank, {written_slot(swap_bank), 3'($urandom_range(0, 7))});
      end
      default: begin
        clear = 1'b1;
        clear_bank = swap_bank;
      end
    endcase
    count_clears++;
    readout = !readout;
    choose_hot(swap_bank);
    next_swap = cycle + int'($urandom_range(2000, 5000));
    sweeping = 1'b1;
    sweep_bank = readout;
    sweep_pair = 0;
    sweeps_left = 0;
  endtask

  task automatic start_record();
    bit         bank;
    logic [3:0] slot;
    bit         found;
    bit         swap_due;

    swap_due = running && cycle >= next_swap;
    found = 1'b0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      bank = ($urandom_range(0, 9) < 7) ? !readout : readout;
      if (swap_due) bank = !readout;
      slot = ($urandom_range(0, 3) != 0) ? hot[bank][$urandom_range(0, 3)] : 4'($urandom_range(0, 15));
      if (cycle >= quiet_until[bank] && cycle - slot_start[bank][slot] >= slot_spacing) found = 1'b1;
    end
    if (!found) begin
      record_gap = 8;
      return;
    end

    record_active = 1'b1;
    record_bank   = bank;
    record_slot   = slot;
    record_tag    = 2'($urandom_range(0, 3));
    record_fast   = ($urandom_range(0, 4) < 3);
    record_word   = 0;
    record_wait   = 0;
    record_reset  = reset_armed;
    slot_start[bank][slot] = cycle;
    if (reset_armed) begin
      reset_armed = 1'b0;
      reset_word  = (count_resets % 3 == 2) ? 15 : int'($urandom_range(0, 14));
      if (count_resets < 16) record_fast = 1'b0;
    end
    tag_bank[record_tag] = bank;
    tag_slot[record_tag] = slot;
  endtask

  task automatic plan_record();
    logic [7:0] addr;

    // Other tags and idle record inputs carry noise
    for (int tag = 0; tag < 4; tag++) begin
      if (!(record_active && tag == int'(record_tag))) begin
        tag_bank[tag] = 1'($urandom_range(0, 1));
        tag_slot[tag] = 4'($urandom_range(0, 15));
      end
    end
    if (hold) begin
      rec_valid = 1'b1;
      rec_edge  = 1'b0;
      hold      = 1'b0;
    end else begin
      rec_edge  = 1'($urandom_range(0, 1));
      rec_valid = !rec_edge && ($urandom_range(0, 3) == 0);
      rec_tag   = 2'($urandom_range(0, 3));
      rec_index = 4'($urandom_range(0, 15));
      rec_data  = random_word();
    end
    if (in_reset) begin
      rec_valid = 1'b0;
      return;
    end

    // Nothing is taken between a record's target word and its reset, so that
    // the reset falls a known number of cycles after the last take.
    if (reset_pending) return;

    if (!record_active && !record_stop) begin
      if (record_gap > 0) record_gap--;
      else start_record();
    end
    if (!record_active) return;

    if (record_wait > 0) begin
      record_wait--;
      return;
    end
    if (cycle - last_take < 2) return;

    // Take one word, held for the following cycle as the partition does
    addr = {record_slot, 4'(record_word)};
    rec_valid = 1'b1;
    rec_edge  = 1'b1;
    rec_tag   = record_tag;
    rec_index = 4'(record_word);
    rec_data  = record_data(content[record_bank][addr],
                            (record_word == 0) ? claimed[record_bank][record_slot] : !model_first);
    hold = 1'b1;
    if (record_word > 0 && cycle - last_take <= 6) count_spacing[cycle - last_take]++;
    // In the first eight resets the target word is taken with the engine's
    // phase at 0, so that it waits a cycle in the queue, and in the next eight
    // with the phase at 1. Every stage is then busy at one of the offsets.
    if (record_reset && !reset_pending && record_word >= reset_word &&
        (count_resets >= 16 || dut.phase === 1'(count_resets / 8) || record_word == 15)) begin
      reset_pending = 1'b1;
      reset_word    = record_word;
      reset_at      = cycle + count_resets % 8;
    end
    last_take = cycle;
    record_word++;
    record_wait = record_fast ? 1 : int'($urandom_range(1, 5));
    if (record_word == 16) begin
      record_active = 1'b0;
      if (record_fast) count_fast++;
      case ($urandom_range(0, 4))
        0, 1:    record_gap = 0;
        2, 3:    record_gap = int'($urandom_range(1, 20));
        default: record_gap = int'($urandom_range(21, 200));
      endcase
    end
  endtask

  task automatic plan_host();
    bit         bank;
    logic [3:0] slot;
    bit         swap_due;

    swap_due = running && cycle >= next_swap;
    if (host_state == HOST_IDLE && !in_reset && !host_stop && !swap_due && !clear_next) begin
      if (host_gap > 0) begin
        host_gap--;
      end else if (slot_check < 32) begin
        // One pair of every slot after a reset
        start_pair(1'(slot_check / 16), {4'(slot_check % 16), 3'($urandom_range(0, 7))});
        slot_check++;
      end else if (sweeping && (!running || $urandom_range(0, 9) < 7)) begin
        start_pair(sweep_bank, 7'(sweep_pair));
        sweep_pair++;
        if (sweep_pair == 128) begin
          sweeping = (sweeps_left > 0);
          sweeps_left--;
          sweep_bank = !sweep_bank;
          sweep_pair = 0;
        end
      end else if (running) begin
        bank = 1'($urandom_range(0, 1));
        case ($urandom_range(0, 9))
          0, 1, 2, 3: begin
            if (record_active) bank = record_bank;
            slot = record_active ? record_slot : hot[bank][$urandom_range(0, 3)];
          end
          4, 5, 6: slot = hot[bank][$urandom_range(0, 3)];
          default: slot = 4'($urandom_range(0, 15));
        endcase
        start_pair(bank, {slot, 3'($urandom_range(0, 7))});
      end
    end

    host_valid = 1'b0;
    host_bank  = 1'($urandom_range(0, 1));
    host_word  = 8'($urandom_range(0, 255));
    if (host_state != HOST_IDLE) begin
      host_valid = 1'b1;
      host_bank  = pair_bank;
      host_word  = {pair_index, host_state == HOST_ODD};
    end
  endtask

  // ==========================================================================
  // Checking, in the middle of each cycle
  // ==========================================================================

  task automatic check_return();
    int    due_index;
    string alternative;
    due_index = cycle % 4;
    if (due_valid[due_index]) begin
      if (host_data_valid !== 1'b1 ||
          !(host_data === due_value[due_index] || (due_either[due_index] && host_data === 64'd0))) begin
        alternative = due_either[due_index] ? " or 0" : "";
        fail($sformatf("bank %0d word 0x%02h granted in cycle %0d: expected valid 1 data 0x%016h%s, got valid %b data 0x%016h",
                       due_bank[due_index], due_word[due_index], due_grant[due_index], due_value[due_index],
                       alternative, host_data_valid, host_data));
      end else begin
        passed++;
        if (due_either[due_index] && host_data === 64'd0 && due_value[due_index] != 64'd0) count_first_write_zero++;
      end
      due_valid[due_index] = 1'b0;
    end else if (host_data_valid !== 1'b0 || host_data !== 64'd0) begin
      fail($sformatf("no word due, got valid %b data 0x%016h", host_data_valid, host_data));
    end
  endtask

  task automatic grant_word();
    bit          bank;
    logic [7:0]  word;
    logic [3:0]  slot;
    bit          bit_now;
    bit          use_written;
    bit          either;
    int          due_index;

    bank = host_bank;
    word = host_word;
    slot = word[7:4];
    bit_now = written[bank][slot];
    use_written = bit_now;
    either = 1'b0;

    if (host_state == HOST_EVEN) begin
      pair_even_written  = bit_now;
      pair_crossed_clear = 1'b0;
    end else if (pair_crossed_clear) begin
      // The request was taken while the bank was still the readout bank
      use_written = pair_even_written;
      if (pair_even_written) count_swap_pairs++;
    end else if (bit_now != pair_even_written) begin
      // Written bit set between the two grants, either view is accepted
      use_written = 1'b1;
      either = 1'b1;
      count_first_write_pairs++;
    end
    if (host_state == HOST_ODD && clear && clear_bank == bank && bit_now) count_swap_late++;

    due_index = (cycle + 3) % 4;
    due_valid[due_index]  = 1'b1;
    due_value[due_index]  = use_written ? visible[bank][word] : 64'd0;
    due_either[due_index] = either;
    due_bank[due_index]   = bank;
    due_word[due_index]   = word;
    due_grant[due_index]  = cycle;

    if (use_written) count_written_reads++;
    else count_zero_reads++;
    if (cycle > pair_request) count_waits++;
    if (take_history[bank] != 0) count_busy_reads++;
    if (take_history[bank] != 0 && bank_irregular[bank]) count_irregular_reads++;

    if (host_state == HOST_EVEN) begin
      host_state = HOST_ODD;
      pair_request = cycle + 1;
    end else begin
      host_state = HOST_IDLE;
      case ($urandom_range(0, 9))
        0, 1, 2:    host_gap = 0;
        3, 4, 5, 6: host_gap = int'($urandom_range(1, 4));
        default:    host_gap = int'($urandom_range(5, 40));
      endcase
    end
  endtask

  task automatic check_grant();
    bit free;
    if (host_ready !== 1'b0 && host_ready !== 1'b1) begin
      fail($sformatf("host_ready is %b", host_ready));
      return;
    end
    if (!host_valid) begin
      if (host_ready) fail("host_ready high without a request");
      return;
    end
    free = !(take_history[host_bank][0] || take_history[host_bank][1] ||
             take_history[host_bank][5] || take_history[host_bank][6]);
    if (host_ready) begin
      grant_word();
    end else if (free) begin
      fail($sformatf("bank %0d word 0x%02h not granted although the engine leaves the bank alone",
                     host_bank, host_word));
    end
  endtask

  task automatic update_model();
    int          commit_index;
    bit          take;
    bit          bank;
    logic [7:0]  addr;
    logic [63:0] old;
    logic [63:0] sum;
    logic [32:0] low;

    // Engine writes landing at the end of this cycle
    commit_index = cycle % 8;
    if (commit_valid[commit_index]) begin
      bank = commit_bank[commit_index];
      addr = commit_addr[commit_index];
      visible[bank][addr] = commit_value[commit_index];
      known[bank][addr]   = 1'b1;
      if (addr[3:0] == 4'd15) written[bank][addr[7:4]] = 1'b1;
      commit_valid[commit_index] = 1'b0;
    end

    if (clear) begin
      for (int slot = 0; slot < 16; slot++) begin
        written[clear_bank][slot] = 1'b0;
        claimed[clear_bank][slot] = 1'b0;
      end
      if (host_state == HOST_ODD && pair_bank == clear_bank) pair_crossed_clear = 1'b1;
    end

    take = rec_valid && rec_edge;
    bank = tag_bank[rec_tag];
    if (take) begin
      addr = {tag_slot[rec_tag], rec_index};
      if (rec_index == 4'd0) begin
        model_first = !claimed[bank][addr[7:4]];
        claimed[bank][addr[7:4]] = 1'b1;
        if (model_first) count_first++;
        else count_added++;
      end
      old = content[bank][addr];
      if (model_first) begin
        sum = rec_data;
      end else begin
        sum = old + rec_data;
        low = {1'b0, old[31:0]} + {1'b0, rec_data[31:0]};
        if (low[32]) count_carry++;
        if (sum < old) count_wrap++;
      end
      content[bank][addr] = sum;
      recent_valid[cycle % 8] = 1'b1;
      recent_cycle[cycle % 8] = cycle;
      recent_bank[cycle % 8]  = bank;
      recent_addr[cycle % 8]  = addr;
      recent_old[cycle % 8]   = visible[bank][addr];
      recent_known[cycle % 8] = known[bank][addr];
      recent_new[cycle % 8]   = sum;
      if (take_history[bank][4]) count_meet++;
      bank_irregular[bank] = !record_fast;
      commit_index = (cycle + 6) % 8;
      if (commit_valid[commit_index]) fail("model commit slot still in use");
      commit_valid[commit_index] = 1'b1;
      commit_bank[commit_index]  = bank;
      commit_addr[commit_index]  = addr;
      commit_value[commit_index] = sum;
    end
    for (int b = 0; b < 2; b++) begin
      take_history[b] = {take_history[b][6:0], take && bank == 1'(b)};
    end
  endtask

  // A single-port bank serves one access per cycle, so an engine read that
  // meets a write of the same bank gets the written word instead.
  task automatic check_ports();
    if ((dut.u_bank0.write && dut.u_bank0.read) === 1'b1) begin
      fail($sformatf("bank 0 read and written in one cycle, word 0x%02h", dut.u_bank0.addr));
    end
    if ((dut.u_bank1.write && dut.u_bank1.read) === 1'b1) begin
      fail($sformatf("bank 1 read and written in one cycle, word 0x%02h", dut.u_bank1.addr));
    end
  endtask

  // ==========================================================================
  // Sample reset within a record
  // ==========================================================================

  // The reset falls in the middle of a cycle. A word whose write cycle has not
  // begun by then is lost and its bank word keeps the old value, so takes up
  // to six cycles back are undone. A take seven cycles back was written in the
  // previous cycle or is lost, depending on the engine's phase, so either
  // value is accepted for that one word. The banks are not cleared, and no
  // bank word may change from the reset until the next take.
  task automatic start_reset();
    int          offset;
    int          age;
    int          mismatches;
    bit          busy [STAGES];
    bit          either;
    bit          either_bank;
    logic [7:0]  either_addr;
    logic [63:0] either_old;
    logic [63:0] either_new;
    bit          either_known;
    logic [63:0] word;

    offset  = cycle - last_take;
    busy[0] = dut.rec_q_valid && !dut.issue;
    busy[1] = dut.issue;
    busy[2] = dut.read_valid;
    busy[3] = dut.select_valid;
    busy[4] = dut.low_valid;
    busy[5] = dut.high_valid;
    busy[6] = dut.write_valid;
    rst_n = 1'b0;

    count_resets++;
    if (offset <= 7) count_reset_offset[offset]++;
    for (int s = 0; s < STAGES; s++) begin
      if (busy[s]) count_reset_stage[s]++;
    end
    if (reset_word == 15 && offset <= 6) count_reset_last++;

    // Words in the pipeline
    either = 1'b0;
    for (int i = 0; i < 8; i++) begin
      age = cycle - recent_cycle[i];
      if (recent_valid[i] && age <= 6) begin
        visible[recent_bank[i]][recent_addr[i]] = recent_old[i];
        known[recent_bank[i]][recent_addr[i]]   = recent_known[i];
      end else if (recent_valid[i] && age == 7) begin
        either       = 1'b1;
        either_bank  = recent_bank[i];
        either_addr  = recent_addr[i];
        either_old   = recent_old[i];
        either_new   = recent_new[i];
        either_known = recent_known[i];
      end
      recent_valid[i] = 1'b0;
      commit_valid[i] = 1'b0;
    end

    // Bank contents at the reset
    for (int b = 0; b < 2; b++) begin
      mismatches = 0;
      for (int a = 0; a < 256; a++) begin
        word = bank_word(1'(b), 8'(a));
        snapshot[b][a] = word;
        if (either && either_bank == 1'(b) && either_addr == 8'(a) && word !== either_new) begin
          visible[b][a] = either_old;
          known[b][a]   = either_known;
        end
        if (known[b][a] && word !== visible[b][a]) begin
          mismatches++;
          fail($sformatf("bank %0d word 0x%02h at a reset %0d cycles after a take: expected 0x%016h, got 0x%016h",
                         b, 8'(a), offset, visible[b][a], word));
        end
        content[b][a] = visible[b][a];
      end
      if (mismatches == 0) passed++;
    end

    // Everything else the reset clears
    for (int b = 0; b < 2; b++) begin
      for (int slot = 0; slot < 16; slot++) begin
        written[b][slot] = 1'b0;
        claimed[b][slot] = 1'b0;
      end
      take_history[b] = 8'd0;
    end
    for (int i = 0; i < 4; i++) due_valid[i] = 1'b0;
    host_state    = HOST_IDLE;
    record_active = 1'b0;
    reset_pending = 1'b0;
    hold          = 1'b0;
    record_gap    = 8;
    slot_check    = 0;

    reset_start   = cycle;
    reset_release = cycle + int'($urandom_range(3, 12));
    reset_check   = reset_release + 5;
  endtask

  // A write still in the pipeline at the reset would land by now
  task automatic check_after_reset();
    int          mismatches;
    logic [63:0] word;

    for (int b = 0; b < 2; b++) begin
      mismatches = 0;
      for (int a = 0; a < 256; a++) begin
        word = bank_word(1'(b), 8'(a));
        if (word !== snapshot[b][a]) begin
          mismatches++;
          fail($sformatf("bank %0d word 0x%02h changed after the reset: 0x%016h, was 0x%016h",
                         b, 8'(a), word, snapshot[b][a]));
        end
      end
      if (mismatches == 0) passed++;
    end

    if (dut.written !== 32'd0) begin
      fail($sformatf("written bits 0x%08h after the reset", dut.written));
    end else begin
      passed++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic require(input int count, input string what);
    if (count == 0) fail($sformatf("not covered: %s", what));
  endtask

  initial begin
    int seed;
    int quiet;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    if (!$value$plusargs("slot_spacing=%d", slot_spacing)) slot_spacing = 256;
    $display("rmw_engine_tb: seed %0d, %0d cycles, slot spacing %0d", seed, CYCLES, slot_spacing);
    void'($urandom(seed));

    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        content[b][a] = 64'd0;
        visible[b][a] = 64'd0;
        known[b][a]   = 1'b0;
      end
      for (int s = 0; s < 16; s++) begin
        claimed[b][s]    = 1'b0;
        written[b][s]    = 1'b0;
        slot_start[b][s] = -1000000;
      end
      take_history[b]   = 8'd0;
      quiet_until[b]    = 0;
      bank_irregular[b] = 1'b0;
      choose_hot(1'(b));
    end
    for (int i = 0; i < 8; i++) begin
      commit_valid[i] = 1'b0;
      recent_valid[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) due_valid[i] = 1'b0;

    passed = 0;
    failed = 0;
    model_first = 1'b0;
    record_active = 1'b0;
    record_stop = 1'b0;
    record_gap = 0;
    last_take = -10;
    hold = 1'b0;
    host_state = HOST_IDLE;
    host_gap = 0;
    host_stop = 1'b0;
    sweeping = 1'b0;
    sweeps_left = 0;
    readout = 1'b0;
    clear_next = 1'b0;
    next_swap = int'($urandom_range(1500, 3000));
    running = 1'b1;
    quiet = 0;
    reset_start = -1;
    reset_release = RESET_CYCLES;
    reset_check = -1;
    reset_armed = 1'b0;
    reset_pending = 1'b0;
    record_reset = 1'b0;
    reset_word = 0;
    slot_check = 32;
    next_reset = RESET_CYCLES + CYCLES / RESET_TESTS / 2;

    // Reset taken with the clock running
    #1 rst_n = 1'b0;

    cycle = 0;
    while (quiet < 8) begin
      @(posedge clk);
      #0.5;
      in_reset = (cycle > reset_start && cycle <= reset_release);

      // Wind down, then read back both banks whole
      if (running && cycle >= CYCLES) begin
        running = 1'b0;
        record_stop = 1'b1;
        host_stop = 1'b1;
      end
      if (!running && host_stop && !record_active && !clear_next && host_state == HOST_IDLE &&
          take_history[0] == 0 && take_history[1] == 0) begin
        host_stop = 1'b0;
        sweeping = 1'b1;
        sweep_bank = 1'b0;
        sweep_pair = 0;
        sweeps_left = 1;
        host_gap = 0;
      end
      if (running && cycle >= next_reset) begin
        reset_armed = 1'b1;
        next_reset  = cycle + CYCLES / RESET_TESTS;
      end

      plan_swap();
      plan_record();
      plan_host();

      @(negedge clk);
      check_return();
      check_grant();
      check_ports();
      update_model();
      if (reset_pending && cycle == reset_at) start_reset();
      if (cycle == reset_release) rst_n = 1'b1;
      if (cycle == reset_check) check_after_reset();

      if (!running && !host_stop && !sweeping && host_state == HOST_IDLE) quiet++;
      cycle++;
    end

    $display("records: %0d written, %0d added, %0d at the fastest rate, %0d low-half carries, %0d 64-bit wraps",
             count_first, count_added, count_fast, count_carry, count_wrap);
    $display("host words: %0d from written slots, %0d zero, %0d after a wait, %0d during records to the bank",
             count_written_reads, count_zero_reads, count_waits, count_busy_reads);
    $display("clears: %0d, pairs across a clear %0d, odd words in the clear cycle %0d",
             count_clears, count_swap_pairs, count_swap_late);
    $display("pairs across a slot's first write: %0d, odd word returned as 0 in %0d",
             count_first_write_pairs, count_first_write_zero);
    $display("record words 2 to 6 cycles apart: %0d %0d %0d %0d %0d, five cycles after a take to the bank %0d, host words during irregular records %0d",
             count_spacing[2], count_spacing[3], count_spacing[4], count_spacing[5], count_spacing[6],
             count_meet, count_irregular_reads);
    $display("resets in records: %0d, 0 to 7 cycles after a take %0d %0d %0d %0d %0d %0d %0d %0d, last word in flight %0d",
             count_resets, count_reset_offset[0], count_reset_offset[1], count_reset_offset[2], count_reset_offset[3],
             count_reset_offset[4], count_reset_offset[5], count_reset_offset[6], count_reset_offset[7], count_reset_last);
    $display("stages busy at a reset: queued %0d, read %0d, access %0d, select %0d, low %0d, high %0d, write %0d",
             count_reset_stage[0], count_reset_stage[1], count_reset_stage[2], count_reset_stage[3],
             count_reset_stage[4], count_reset_stage[5], count_reset_stage[6]);

    require(count_first, "first records");
    require(count_added, "added records");
    require(count_fast, "records at the fastest rate");
    require(count_carry, "carry from bit 31 into bit 32");
    require(count_wrap, "wrap at 64 bits");
    require(count_written_reads, "reads of written slots");
    require(count_zero_reads, "reads of unwritten slots");
    require(count_waits, "grants held off by the engine");
    require(count_busy_reads, "reads while records flow into the bank");
    require(count_swap_pairs, "pair with its even word granted in the clear cycle");
    require(count_swap_late, "pair with its odd word granted in the clear cycle");
    for (int d = 2; d <= 6; d++) require(count_spacing[d], $sformatf("record words %0d cycles apart", d));
    require(count_meet, "take five cycles after another to the same bank");
    require(count_irregular_reads, "reads while irregular records flow into the bank");
    for (int d = 0; d < 8; d++) require(count_reset_offset[d], $sformatf("reset %0d cycles after a take", d));
    for (int s = 0; s < STAGES; s++) require(count_reset_stage[s], $sformatf("reset with the %s stage busy", stage_name[s]));
    require(count_reset_last, "reset with a record's last word in flight");

    $display("rmw_engine: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rmw_engine_tb FAILED");
    $finish;
  end

endmodule
