`timescale 1ns/1ps

module ddr3_phy_model (
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,

  input  logic [63:0]  dfi_address,
  input  logic [11:0]  dfi_bank,
  input  logic [3:0]   dfi_ras_n,
  input  logic [3:0]   dfi_cas_n,
  input  logic [3:0]   dfi_we_n,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_cke,
  input  logic [3:0]   dfi_odt,
  input  logic [3:0]   dfi_reset_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [319:0] dfi_wrdata,
  input  logic [39:0]  dfi_wrdata_mask,
  input  logic [3:0]   dfi_rddata_en,
  input  logic         dfi_init_start,
  input  logic         dfi_ctrlupd_req,
  input  logic         dfi_phyupd_ack,
  output logic [319:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_init_complete,
  output logic         dfi_ctrlupd_ack,
  output logic         dfi_phyupd_req,
  output logic [1:0]   dfi_phyupd_type,

  output logic         write_seen,
  output logic [25:0]  write_line,
  output logic [319:0] write_data,
  output logic [319:0] write_prior,
  output logic         read_seen,
  output logic [25:0]  read_line,
  output logic [3:0]   read_phase_valid,
  output logic         activate_seen,
  output logic [18:0]  activate_row_bank,
  output logic         refresh_seen,
  output logic         initialized,
  output int           error_count
);

  localparam int HISTORY = 1024;

  localparam int P_CL = 0;
  localparam int P_CWL = 1;
  localparam int P_TRCD = 2;
  localparam int P_TRP = 3;
  localparam int P_TRAS = 4;
  localparam int P_TRTP = 5;
  localparam int P_TWR = 6;
  localparam int P_TWTR = 7;
  localparam int P_TRRD = 8;
  localparam int P_TFAW = 9;
  localparam int P_TRFC = 10;
  localparam int P_TREFI = 11;
  localparam int P_RESET_WAIT = 12;
  localparam int P_CKE_WAIT = 13;
  localparam int PARAMETERS = 14;

  localparam int S_RESET = 0;
  localparam int S_INIT_START = 1;
  localparam int S_RESET_HIGH = 2;
  localparam int S_MODE = 3;
  localparam int S_ZQ = 4;
  localparam int S_RUN = 5;

  // sequence delays may come late by this many DRAM clocks
  localparam int SLACK_TCK = 8;
  localparam int SLACK_CYCLES = 4;

  int timing [PARAMETERS];
  int timing_previous [PARAMETERS];
  bit lenient = 0;

  int read_latency = 4;
  int latency_pattern [$];
  int latency_low = 0;
  int latency_high = 0;
  int latency_bursts = 0;
  longint last_return_tck = -1000;
  int shared_cycle_bursts = 0;
  int recovery_margin = 1000;
  int refresh_margin = 1000;
  int rrd_margin = 1000;
  int init_complete_delay = 12;
  bit ctrlupd_enabled = 0;
  int ctrlupd_ack_delay = 3;
  int errors_shown = 0;

  typedef struct {
    logic [25:0]  line;
    int           pairs;
    int           latency;
    logic [319:0] data;
  } burst_t;

  bit [319:0] memory [bit [25:0]];

  longint cycle = 0;
  int state = 0;
  bit sequence_reported = 0;
  longint init_complete_cycle = 0;
  longint reset_high_cycle = 0;
  longint cke_high_tck = 0;
  longint last_mode_tck = 0;
  int mode_count = 0;
  logic [15:0] mode_word [4];
  longint zq_tck = 0;
  longint run_tck = 0;

  bit bank_open [8];
  logic [15:0] bank_row [8];
  longint bank_act [8];
  longint bank_precharge [8];
  longint bank_ready [8];
  longint bank_write [8];
  longint act_history [4];
  longint last_cas = 0;
  longint last_read = 0;
  longint last_write = 0;
  longint last_refresh = 0;
  longint refresh_gap_base = 0;
  longint refresh_history [$];
  bit refresh_gap_reported = 0;
  longint refresh_due_tck = 0;
  longint refresh_rule_tck = 0;
  int refresh_rate = 4160;
  int refresh_owed = 0;
  bit refresh_owed_reported = 0;

  bit expect_wrdata_en [HISTORY];
  bit expect_rddata_en [HISTORY];
  bit expect_odt [HISTORY];
  bit return_valid [HISTORY];
  logic [79:0] return_data [HISTORY];
  burst_t write_bursts [$];
  burst_t read_bursts [$];

  bit update_pending = 0;
  int updates_done = 0;
  int ctrlupd_acknowledged = 0;
  int ctrlupd_timeouts = 0;
  longint update_release = 0;
  int reset_samples = 0;
  longint update_request_cycle = 0;
  longint ctrlupd_due = 0;
  longint ctrlupd_ack_cycle = 0;
  longint ctrlupd_refresh = 0;
  bit ctrlupd_active = 0;
  int ctrlupd_wait = 0;

  initial begin
    timing[P_CL] = 7;
    timing[P_CWL] = 6;
    timing[P_TRCD] = 7;
    timing[P_TRP] = 7;
    timing[P_TRAS] = 20;
    timing[P_TRTP] = 4;
    timing[P_TWR] = 8;
    timing[P_TWTR] = 4;
    timing[P_TRRD] = 4;
    timing[P_TFAW] = 20;
    timing[P_TRFC] = 139;
    timing[P_TREFI] = 4160;
    timing[P_RESET_WAIT] = 105;
    timing[P_CKE_WAIT] = 261;
    for (int i = 0; i < PARAMETERS; i++)
      timing_previous[i] = timing[i];
    error_count = 0;
    dfi_rddata <= '0;
    dfi_rddata_valid <= '0;
    dfi_init_complete <= 0;
    dfi_ctrlupd_ack <= 0;
    dfi_phyupd_req = 0;
    dfi_phyupd_type = 0;
    write_seen <= 0;
    read_seen <= 0;
    activate_seen <= 0;
    refresh_seen <= 0;
    initialized <= 0;
    cycle = 0;
    clear_state();
  end

  // bench controls

  function automatic void set_register(logic [11:0] address, logic [31:0] data);
    case (address)
      12'h00C: begin
        timing[P_CL] = data[3:0];
        timing[P_CWL] = data[7:4];
        timing[P_TRCD] = data[11:8];
        timing[P_TRP] = data[15:12];
        timing[P_TRAS] = data[21:16];
        timing[P_TRTP] = data[27:24];
        timing[P_TWR] = data[31:28];
      end
      12'h010: begin
        timing[P_TWTR] = data[3:0];
        timing[P_TRRD] = data[7:4];
        timing[P_TFAW] = data[13:8];
      end
      12'h014: begin
        timing[P_TRFC] = data[8:0];
        timing[P_TREFI] = data[29:16];
        refresh_rate = data[29:16];
      end
      12'h018: begin
        timing[P_RESET_WAIT] = data[9:0];
        timing[P_CKE_WAIT] = data[25:16];
      end
      default: ;
    endcase
  endfunction

  // read latency of each burst

  function automatic void fixed_read_latency(int phases);
    read_latency = phases;
    latency_pattern.delete();
    latency_low = 0;
    latency_high = 0;
  endfunction

  function automatic void alternate_read_latency(int first, int second);
    latency_pattern = '{first, second};
    latency_bursts = 0;
    latency_low = 0;
    latency_high = 0;
  endfunction

  function automatic void cycle_read_latency(int first, int second, int third);
    latency_pattern = '{first, second, third};
    latency_bursts = 0;
    latency_low = 0;
    latency_high = 0;
  endfunction

  function automatic void random_read_latency(int low, int high);
    latency_pattern.delete();
    latency_low = low;
    latency_high = high;
  endfunction

  function automatic void begin_change();
    for (int i = 0; i < PARAMETERS; i++)
      timing_previous[i] = timing[i];
    lenient = 1;
  endfunction

  function automatic void end_change();
    lenient = 0;
  endfunction

  function automatic int refresh_time();
    return timing[P_TRFC];
  endfunction

  function automatic int value(int index);
    if (lenient && timing_previous[index] < timing[index])
      return timing_previous[index];
    return timing[index];
  endfunction

  function automatic void inject(logic [25:0] line, int beat, logic [39:0] flip);
    bit [319:0] stored;
    stored = memory.exists(line) ? memory[line] : '0;
    stored[40*beat +: 40] = stored[40*beat +: 40] ^ flip;
    memory[line] = stored;
  endfunction

  function automatic logic [319:0] peek(logic [25:0] line);
    return memory.exists(line) ? memory[line] : '0;
  endfunction

  task automatic request_update(int hold_cycles);
    @(posedge ctl_clk);
    #1;
    dfi_phyupd_type = 2'($urandom_range(0, 3));
    dfi_phyupd_req = 1;
    update_pending = 1;
    update_request_cycle = cycle;
    @(posedge ctl_clk);
    while (!dfi_phyupd_ack && ctl_rst_n) begin
      if (cycle - update_request_cycle > 600) begin
        fail("dfi_phyupd_ack not given within 600 cycles of dfi_phyupd_req");
        break;
      end
      @(posedge ctl_clk);
    end
    repeat (hold_cycles) @(posedge ctl_clk);
    #1;
    dfi_phyupd_req = 0;
    update_release = cycle;
    update_pending = 0;
    updates_done++;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (errors_shown < 40) begin
      errors_shown++;
      $display("ERROR %0.1f ns dram: %s", $realtime, message);
    end
  endfunction

  function automatic void clear_state();
    state = S_RESET;
    mode_count = 0;
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 0;
      bank_act[b] = -1000;
      bank_precharge[b] = -1000;
      bank_ready[b] = -1000;
      bank_write[b] = -1000;
    end
    for (int i = 0; i < 4; i++)
      mode_word[i] = '0;
    for (int i = 0; i < 4; i++)
      act_history[i] = -100000;
    last_cas = -1000;
    last_read = -1000;
    last_write = -1000;
    last_refresh = -100000;
    refresh_history.delete();
    refresh_gap_base = 0;
    refresh_gap_reported = 0;
    refresh_owed = 0;
    refresh_owed_reported = 0;
    for (int i = 0; i < HISTORY; i++) begin
      expect_wrdata_en[i] = 0;
      expect_rddata_en[i] = 0;
      expect_odt[i] = 0;
      return_valid[i] = 0;
    end
    write_bursts.delete();
    read_bursts.delete();
    last_return_tck = -1000;
    ctrlupd_active = 0;
    ctrlupd_due = -1;
  endfunction

  // mode register checks

  function automatic logic [15:0] expected_mode(int number);
    logic [15:0] word;
    int recovery;
    word = '0;
    case (number)
      0: begin
        word[6:4] = 3'(timing[P_CL] - 4);
        word[8] = 1;
        if (timing[P_TWR] <= 5)
          recovery = 1;
        else if (timing[P_TWR] <= 8)
          recovery = timing[P_TWR] - 4;
        else if (timing[P_TWR] <= 10)
          recovery = 5;
        else if (timing[P_TWR] <= 12)
          recovery = 6;
        else if (timing[P_TWR] <= 14)
          recovery = 7;
        else
          recovery = 0;
        word[11:9] = 3'(recovery);
      end
      1: word = 16'h0004;
      2: word[5:3] = 3'(timing[P_CWL] - 5);
      default: word = '0;
    endcase
    return word;
  endfunction

  function automatic void mode_register(longint t, logic [15:0] address, logic [2:0] bank);
    int order [4] = '{2, 3, 1, 0};
    if (state != S_MODE) begin
      fail($sformatf("MRS to MR%0d at tCK %0d outside initialization", bank, t));
      return;
    end
    if (mode_count == 0) begin
      if (t < cke_high_tck + value(P_TRFC) + 10)
        fail($sformatf("tXPR: first MRS %0d tCK after CKE, %0d needed", t - cke_high_tck, value(P_TRFC) + 10));
      if (t > cke_high_tck + value(P_TRFC) + 10 + SLACK_TCK)
        fail($sformatf("first MRS %0d tCK after CKE, expected %0d", t - cke_high_tck, value(P_TRFC) + 10));
    end
    else begin
      if (t < last_mode_tck + 4)
        fail($sformatf("tMRD: MRS %0d tCK after the previous one", t - last_mode_tck));
      if (t > last_mode_tck + 4 + SLACK_TCK)
        fail($sformatf("MRS %0d tCK after the previous one, expected 4", t - last_mode_tck));
    end
    if (bank != 3'(order[mode_count]))
      fail($sformatf("MRS number %0d went to MR%0d, expected MR%0d", mode_count, bank, order[mode_count]));
    else if (address != expected_mode(order[mode_count]))
      fail($sformatf("MR%0d written 0x%04h, expected 0x%04h", bank, address, expected_mode(order[mode_count])));
    mode_word[bank[1:0]] = address;
    last_mode_tck = t;
    mode_count++;
    if (mode_count == 4)
      enter(S_ZQ);
  endfunction

  function automatic void zq_calibration(longint t, logic [15:0] address);
    if (state != S_ZQ) begin
      fail($sformatf("ZQ calibration at tCK %0d outside initialization", t));
      return;
    end
    if (!address[10])
      fail("ZQ calibration without A10 (ZQCS instead of ZQCL)");
    if (t < last_mode_tck + 12)
      fail($sformatf("tMOD: ZQCL %0d tCK after MR0", t - last_mode_tck));
    if (t > last_mode_tck + 12 + SLACK_TCK)
      fail($sformatf("ZQCL %0d tCK after MR0, expected 12", t - last_mode_tck));
    zq_tck = t;
    run_tck = t + 512;
    refresh_gap_base = run_tck;
    refresh_rate = timing[P_TREFI];
    refresh_due_tck = run_tck + refresh_rate;
    refresh_owed = 0;
    refresh_owed_reported = 0;
    enter(S_RUN);
  endfunction

  // latencies and write recovery as the DRAM holds them

  function automatic int mode_cl();
    return int'(mode_word[0][6:4]) + (mode_word[0][2] ? 12 : 4);
  endfunction

  function automatic int mode_cwl();
    return int'(mode_word[2][5:3]) + 5;
  endfunction

  function automatic int mode_write_recovery();
    case (mode_word[0][11:9])
      3'd0: return 16;
      3'd5: return 10;
      3'd6: return 12;
      3'd7: return 14;
      default: return int'(mode_word[0][11:9]) + 4;
    endcase
  endfunction

  // bank and rank timing

  task automatic activate(longint t, logic [15:0] address, logic [2:0] bank);
    activate_seen <= 1;
    activate_row_bank <= {address, bank};
    if (state != S_RUN) begin
      fail($sformatf("ACT at tCK %0d before initialization ended", t));
      return;
    end
    if (t < run_tck)
      fail($sformatf("tZQinit: ACT %0d tCK after ZQCL", t - zq_tck));
    if (bank_open[bank])
      fail($sformatf("ACT to bank %0d, which is open", bank));
    else if (t < bank_ready[bank] && bank_write[bank] >= 0)
      fail($sformatf("tWR and tRP: ACT to bank %0d at tCK %0d, %0d tCK after WR at %0d, %0d needed (CWL %0d, WR %0d from MR0, tRP %0d)",
                     bank, t, t - bank_write[bank], bank_write[bank], bank_ready[bank] - bank_write[bank], mode_cwl(),
                     mode_write_recovery(), bank_ready[bank] - bank_precharge[bank]));
    else if (t < bank_ready[bank])
      fail($sformatf("tRP: ACT to bank %0d at tCK %0d, %0d tCK after its precharge at %0d, %0d needed",
                     bank, t, t - bank_precharge[bank], bank_precharge[bank], bank_ready[bank] - bank_precharge[bank]));
    if (!bank_open[bank] && bank_write[bank] >= 0 && t - bank_ready[bank] < recovery_margin)
      recovery_margin = int'(t - bank_ready[bank]);
    if (t < act_history[0] + value(P_TRRD))
      fail($sformatf("tRRD: ACT to bank %0d %0d tCK after the previous ACT, %0d needed", bank, t - act_history[0], value(P_TRRD)));
    if (t - act_history[0] - value(P_TRRD) < rrd_margin)
      rrd_margin = int'(t - act_history[0] - value(P_TRRD));
    if (t < act_history[3] + value(P_TFAW))
      fail($sformatf("tFAW: fifth ACT %0d tCK after the first", t - act_history[3]));
    if (t < last_refresh + value(P_TRFC))
      fail($sformatf("tRFC: ACT %0d tCK after REF, %0d needed", t - last_refresh, value(P_TRFC)));
    if (t - last_refresh - value(P_TRFC) < refresh_margin)
      refresh_margin = int'(t - last_refresh - value(P_TRFC));
    for (int i = 3; i > 0; i--)
      act_history[i] = act_history[i - 1];
    act_history[0] = t;
    bank_open[bank] = 1;
    bank_row[bank] = address;
    bank_act[bank] = t;
  endtask

  function automatic bit column_ok(logic [15:0] address);
    return address[2:0] == 0 && address[10] && address[12] && address[11] == 0 && address[15:13] == 0;
  endfunction

  task automatic access(longint t, logic [15:0] address, logic [2:0] bank, bit is_write);
    string name;
    logic [25:0] line;
    longint precharge;
    burst_t burst;
    name = is_write ? "WR" : "RD";
    if (state != S_RUN) begin
      fail($sformatf("%s at tCK %0d before initialization ended", name, t));
      return;
    end
    if (!column_ok(address))
      fail($sformatf("%s address 0x%04h: A10 and A12 must be 1, A2:A0, A11 and A15:A13 0", name, address));
    if (!bank_open[bank]) begin
      fail($sformatf("%s to bank %0d, which is not open", name, bank));
      return;
    end
    if (t < bank_act[bank] + value(P_TRCD))
      fail($sformatf("tRCD: %s to bank %0d %0d tCK after ACT", name, bank, t - bank_act[bank]));
    if (t < last_cas + 4)
      fail($sformatf("tCCD: %s %0d tCK after the previous CAS", name, t - last_cas));
    if (is_write && t < last_read + mode_cl() + 6 - mode_cwl())
      fail($sformatf("read to write turnaround: WR %0d tCK after RD, %0d needed", t - last_read, mode_cl() + 6 - mode_cwl()));
    if (!is_write && t < last_write + mode_cwl() + 4 + value(P_TWTR))
      fail($sformatf("tWTR: RD %0d tCK after WR, %0d needed", t - last_write, mode_cwl() + 4 + value(P_TWTR)));

    line = {bank_row[bank], address[9:3], bank};
    if (is_write) begin
      precharge = t + mode_cwl() + 4 + mode_write_recovery();
      for (longint k = t; k <= t + mode_cwl() + 3; k++)
        expect_odt[k % HISTORY] = 1;
      for (int k = 0; k < 4; k++)
        expect_wrdata_en[(t + mode_cwl() + k) % HISTORY] = 1;
      burst.line = line;
      burst.pairs = 0;
      burst.data = '0;
      write_bursts.push_back(burst);
      last_write = t;
      bank_write[bank] = t;
    end
    else begin
      precharge = t + value(P_TRTP);
      for (int k = 0; k < 4; k++)
        expect_rddata_en[(t + mode_cl() + k) % HISTORY] = 1;
      burst.line = line;
      burst.pairs = 0;
      burst.data = memory.exists(line) ? memory[line] : '0;
      read_bursts.push_back(burst);
      read_seen <= 1;
      read_line <= line;
      last_read = t;
      bank_write[bank] = -1000;
    end
    if (precharge < bank_act[bank] + value(P_TRAS))
      precharge = bank_act[bank] + value(P_TRAS);
    bank_open[bank] = 0;
    bank_precharge[bank] = precharge;
    bank_ready[bank] = precharge + value(P_TRP);
    last_cas = t;
  endtask

  task automatic refresh(longint t);
    refresh_seen <= 1;
    if (state != S_RUN) begin
      fail($sformatf("REF at tCK %0d before initialization ended", t));
      return;
    end
    if (t < run_tck)
      fail($sformatf("tZQinit: REF %0d tCK after ZQCL", t - zq_tck));
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b])
        fail($sformatf("REF with bank %0d open", b));
      else if (t < bank_ready[b])
        fail($sformatf("tRP: REF %0d tCK after bank %0d precharged, %0d needed", t - bank_precharge[b], b, bank_ready[b] - bank_precharge[b]));
    end
    if (t < last_refresh + value(P_TRFC))
      fail($sformatf("tRFC: REF %0d tCK after the previous REF", t - last_refresh));
    if (refresh_history.size() == 16) begin
      if (t - refresh_history[0] < 2 * timing[P_TREFI])
        fail($sformatf("17 REF commands within %0d tCK, less than 2 x tREFI", t - refresh_history[0]));
      void'(refresh_history.pop_front());
    end
    refresh_history.push_back(t);
    last_refresh = t;
    refresh_owed--;
    refresh_gap_base = t;
    refresh_gap_reported = 0;
    if (ctrlupd_enabled)
      ctrlupd_due = cycle + 8;
    ctrlupd_refresh = t;
  endtask

  task automatic command(longint t, logic [2:0] code, logic [15:0] address, logic [2:0] bank);
    if (dfi_phyupd_ack)
      fail($sformatf("command %03b at tCK %0d while dfi_phyupd_ack is 1", code, t));
    if (state < S_MODE) begin
      fail($sformatf("command %03b at tCK %0d while DRAM in reset or CKE low", code, t));
      return;
    end
    if (state == S_RUN && t < run_tck && code != 3'b001 && code != 3'b011)
      fail($sformatf("tZQinit: command %0d tCK after ZQCL", t - zq_tck));
    case (code)
      3'b000: mode_register(t, address, bank);
      3'b110: zq_calibration(t, address);
      3'b011: activate(t, address, bank);
      3'b101: access(t, address, bank, 0);
      3'b100: access(t, address, bank, 1);
      3'b001: refresh(t);
      3'b010: fail($sformatf("PRE at tCK %0d; only auto-precharge is allowed", t));
      default: fail($sformatf("NOP with cs_n low at tCK %0d", t));
    endcase
  endtask

  // initialization sequence

  function automatic void sequence_fault(string message);
    if (!sequence_reported)
      fail(message);
    sequence_reported = 1;
  endfunction

  function automatic void enter(int next_state);
    state = next_state;
    sequence_reported = 0;
  endfunction

  function automatic void sequence_step(logic [3:0] reset_n, logic [3:0] cke, logic [3:0] cs_n);
    longint delta;
    case (state)
      S_RESET: begin
        if (reset_n != 0 || cke != 0)
          sequence_fault("dfi_reset_n or dfi_cke high before dfi_init_start");
        if (dfi_init_start)
          enter(S_INIT_START);
      end
      S_INIT_START: begin
        if (!(dfi_init_complete && cycle > init_complete_cycle)) begin
          if (reset_n != 0 || cke != 0)
            sequence_fault("dfi_reset_n or dfi_cke high before dfi_init_complete");
          if (!dfi_init_start)
            sequence_fault("dfi_init_start fell before dfi_init_complete");
        end
        else if (cke != 0)
          sequence_fault("dfi_cke high before dfi_reset_n");
        else if (reset_n != 0) begin
          delta = cycle - 1 - init_complete_cycle;
          check_wait("dfi_reset_n", delta, timing[P_RESET_WAIT] * 256);
          reset_high_cycle = cycle - 1;
          enter(S_RESET_HIGH);
        end
        else if (cycle - 1 - init_complete_cycle > timing[P_RESET_WAIT] * 256 + SLACK_CYCLES)
          sequence_fault("dfi_reset_n still 0 after RESET_WAIT");
      end
      S_RESET_HIGH: begin
        if (reset_n != 4'hf)
          sequence_fault("dfi_reset_n fell during initialization");
        if (cke != 0) begin
          delta = cycle - 1 - reset_high_cycle;
          check_wait("dfi_cke", delta, timing[P_CKE_WAIT] * 256);
          cke_high_tck = 4 * cycle;
          for (int p = 3; p >= 0; p--)
            if (cke[p])
              cke_high_tck = 4 * cycle + p;
          enter(S_MODE);
        end
        else if (cycle - 1 - reset_high_cycle > timing[P_CKE_WAIT] * 256 + SLACK_CYCLES)
          sequence_fault("dfi_cke still 0 after CKE_WAIT");
      end
      default: begin
        if (reset_n != 4'hf || cke != 4'hf) begin
          fail($sformatf("dfi_reset_n %b or dfi_cke %b fell without ctl_rst_n", reset_n, cke));
          clear_state();
          sequence_reported = 1;
        end
        else if (state == S_MODE && 4 * cycle > (mode_count == 0 ? cke_high_tck + timing[P_TRFC] + 10 : last_mode_tck + 4) + SLACK_TCK + 4)
          sequence_fault("MRS command missing or late");
        else if (state == S_ZQ && 4 * cycle > last_mode_tck + 12 + SLACK_TCK + 4)
          sequence_fault("ZQCL missing or late");
      end
    endcase
  endfunction

  function automatic void check_wait(string name, longint delta, longint wanted);
    if (delta < wanted - 1 || delta > wanted + SLACK_CYCLES)
      fail($sformatf("%s rose %0d cycles after the previous step, expected %0d", name, delta, wanted));
  endfunction

  // data placement

  // A latency that would start the burst before the last phase of the one ahead of it is lengthened, so bursts
  // stay in order and never overlap on the bus.
  function automatic int burst_latency(longint t);
    int latency;
    int earliest;
    earliest = int'(last_return_tck + 1 - t);
    if (latency_pattern.size() > 0)
      latency = latency_pattern[latency_bursts % latency_pattern.size()];
    else if (latency_high > 0)
      latency = $urandom_range(earliest > latency_low ? earliest : latency_low, latency_high);
    else
      latency = read_latency;
    latency_bursts++;
    if (latency < earliest)
      latency = earliest;
    if ((t + latency) / 4 == last_return_tck / 4)
      shared_cycle_bursts++;
    return latency;
  endfunction

  task automatic data_phase(longint t, int p);
    int index;
    burst_t burst;
    index = int'(t % HISTORY);
    if (dfi_odt[p] != expect_odt[index])
      fail($sformatf("dfi_odt %0d at tCK %0d, expected %0d", dfi_odt[p], t, expect_odt[index]));
    if (dfi_wrdata_en[p] != expect_wrdata_en[index])
      fail($sformatf("dfi_wrdata_en %0d at tCK %0d, expected %0d (CWL %0d in MR2)", dfi_wrdata_en[p], t, expect_wrdata_en[index], mode_cwl()));
    if (dfi_rddata_en[p] != expect_rddata_en[index])
      fail($sformatf("dfi_rddata_en %0d at tCK %0d, expected %0d (CL %0d in MR0)", dfi_rddata_en[p], t, expect_rddata_en[index], mode_cl()));
    if ((dfi_wrdata_en[p] || dfi_rddata_en[p]) && dfi_phyupd_ack)
      fail($sformatf("data enable at tCK %0d while dfi_phyupd_ack is 1", t));
    if (dfi_wrdata_en[p] && expect_wrdata_en[index] && write_bursts.size() > 0) begin
      if (dfi_wrdata_mask != 0)
        fail("dfi_wrdata_mask not 0");
      burst = write_bursts[0];
      burst.data[80 * burst.pairs +: 80] = dfi_wrdata[80 * p +: 80];
      burst.pairs++;
      write_bursts[0] = burst;
      if (burst.pairs == 4) begin
        write_seen <= 1;
        write_line <= burst.line;
        write_data <= burst.data;
        write_prior <= memory.exists(burst.line) ? memory[burst.line] : '0;
        memory[burst.line] = burst.data;
        void'(write_bursts.pop_front());
      end
    end
    if (dfi_rddata_en[p] && expect_rddata_en[index] && read_bursts.size() > 0) begin
      burst = read_bursts[0];
      if (burst.pairs == 0)
        burst.latency = burst_latency(t);
      return_valid[(t + burst.latency) % HISTORY] = 1;
      return_data[(t + burst.latency) % HISTORY] = burst.data[80 * burst.pairs +: 80];
      last_return_tck = t + burst.latency;
      burst.pairs++;
      read_bursts[0] = burst;
      if (burst.pairs == 4)
        void'(read_bursts.pop_front());
    end
    expect_odt[index] = 0;
    expect_wrdata_en[index] = 0;
    expect_rddata_en[index] = 0;
  endtask

  // refresh interval rules

  // the rate rule counts a REF due every programmed tREFI, so a controller
  // that refreshes at another rate than the registers say owes more and more
  function automatic void refresh_rules(longint t);
    refresh_rule_tck = t;
    if (state == S_RUN) begin
      while (t >= refresh_due_tck) begin
        refresh_owed++;
        refresh_due_tck += refresh_rate;
      end
      if (!refresh_owed_reported && refresh_owed > 9) begin
        fail($sformatf("%0d REF commands owed at tCK %0d, more than the refresh credit allows", refresh_owed, t));
        refresh_owed_reported = 1;
      end
    end
    if (!refresh_gap_reported && t - refresh_gap_base > 9 * timing[P_TREFI] + 16) begin
      fail($sformatf("no REF for %0d tCK, more than 9 x tREFI", t - refresh_gap_base));
      refresh_gap_reported = 1;
    end
  endfunction

  // controller update handshake

  task automatic controller_update();
    if (dfi_ctrlupd_req && !ctrlupd_active) begin
      if (ctrlupd_due < 0)
        fail("dfi_ctrlupd_req without a REF just before it");
      ctrlupd_active = 1;
      ctrlupd_due = -1;
      ctrlupd_ack_cycle = -1;
      ctrlupd_wait = ctrlupd_ack_delay;
    end
    if (ctrlupd_active) begin
      if (dfi_ctrlupd_req) begin
        if (ctrlupd_ack_cycle >= 0 && cycle > ctrlupd_ack_cycle + 3)
          fail("dfi_ctrlupd_req held after dfi_ctrlupd_ack");
        if (ctrlupd_ack_cycle < 0 && 4 * cycle > ctrlupd_refresh + value(P_TRFC) + 16)
          fail("dfi_ctrlupd_req held past tRFC without dfi_ctrlupd_ack");
        if (ctrlupd_ack_cycle < 0 && ctrlupd_wait > 0) begin
          ctrlupd_wait--;
          if (ctrlupd_wait == 0) begin
            dfi_ctrlupd_ack <= 1;
            ctrlupd_ack_cycle = cycle;
          end
        end
      end
      else begin
        if (ctrlupd_ack_cycle < 0 && 4 * cycle < ctrlupd_refresh + value(P_TRFC) - 8)
          fail("dfi_ctrlupd_req fell before dfi_ctrlupd_ack and before tRFC");
        if (ctrlupd_ack_cycle < 0)
          ctrlupd_timeouts++;
        else
          ctrlupd_acknowledged++;
        dfi_ctrlupd_ack <= 0;
        ctrlupd_active = 0;
      end
    end
    else if (ctrlupd_due >= 0 && cycle > ctrlupd_due) begin
      fail("REF without dfi_ctrlupd_req while updates are enabled");
      ctrlupd_due = -1;
    end
  endtask

  // sampling

  always @(posedge ctl_clk) begin
    logic [3:0] reset_n_sample;
    logic [3:0] cke_sample;
    logic [3:0] cs_n_sample;
    cycle++;
    write_seen <= 0;
    read_seen <= 0;
    activate_seen <= 0;
    refresh_seen <= 0;
    reset_n_sample = dfi_reset_n;
    cke_sample = dfi_cke;
    cs_n_sample = dfi_cs_n;

    if (!ctl_rst_n) begin
      // the first sample can precede the reset at time 0
      reset_samples++;
      if (reset_samples > 1 && (reset_n_sample != 0 || cke_sample != 0))
        fail("dfi_reset_n or dfi_cke not 0 during ctl_rst_n");
      if (reset_samples > 1 && cs_n_sample != 4'hf)
        fail("command during ctl_rst_n");
      if (state != S_RESET)
        memory.delete();
      clear_state();
      dfi_init_complete <= 0;
      dfi_ctrlupd_ack <= 0;
      dfi_rddata_valid <= 0;
      initialized <= 0;
    end
    else begin
      reset_samples = 0;
      sequence_step(reset_n_sample, cke_sample, cs_n_sample);
      if (state == S_INIT_START && !dfi_init_complete) begin
        init_complete_delay--;
        if (init_complete_delay <= 0) begin
          dfi_init_complete <= 1;
          init_complete_cycle = cycle + 1;
          init_complete_delay = 12;
        end
      end
      if (dfi_phyupd_ack && !dfi_phyupd_req && !update_pending && cycle > update_release + 3)
        fail("dfi_phyupd_ack held after dfi_phyupd_req fell");
      if (dfi_phyupd_ack && (write_bursts.size() > 0 || read_bursts.size() > 0))
        fail("dfi_phyupd_ack while command data is still due");

      for (int p = 0; p < 4; p++) begin
        if (!cs_n_sample[p])
          command(4 * cycle + p, {dfi_ras_n[p], dfi_cas_n[p], dfi_we_n[p]}, dfi_address[16 * p +: 16], dfi_bank[3 * p +: 3]);
        data_phase(4 * cycle + p, p);
      end
      if (state == S_RUN) begin
        refresh_rules(4 * cycle);
        controller_update();
      end
      initialized <= state == S_RUN && 4 * cycle >= run_tck;

      for (int q = 0; q < 4; q++) begin
        int index;
        index = int'((4 * (cycle + 1) + q) % HISTORY);
        dfi_rddata_valid[q] <= return_valid[index];
        dfi_rddata[80 * q +: 80] <= return_valid[index] ? return_data[index] : 80'($urandom);
        return_valid[index] = 0;
      end
    end
  end

  assign read_phase_valid = dfi_rddata_valid;

endmodule
