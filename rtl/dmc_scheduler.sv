module dmc_scheduler #(
  parameter int MERGE_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        link_hold,
  input  logic                        link_clear,

  input  logic [3:0]                  mode_cl,
  input  logic [3:0]                  mode_cwl,
  input  logic [4:0]                  mode_write_recovery,
  input  logic [3:0]                  config_trcd,
  input  logic [3:0]                  config_trp,
  input  logic [5:0]                  config_tras,
  input  logic [3:0]                  config_trtp,
  input  logic [3:0]                  config_twtr,
  input  logic [3:0]                  config_trrd,
  input  logic [5:0]                  config_tfaw,
  input  logic [4:0]                  config_window,
  input  logic [8:0]                  config_trfc,
  input  logic                        config_valid,
  input  logic                        config_pending,
  output logic                        config_apply_ok,
  input  logic                        init_done,
  input  logic                        ctrlupd_busy,

  input  logic [3:0]                  head_valid,
  input  logic [3:0]                  head_write,
  input  logic [3:0]                  head_partial,
  input  logic [3:0]                  head_stage_ready,
  input  logic [3:0][1:0]             head_buffer,
  input  logic [3:0][25:0]            head_line,
  input  logic [3:0][7:0]             head_id,
  input  logic [3:0]                  head_held,

  input  logic                        writeback_valid,
  input  logic [2:0]                  writeback_index,
  input  logic [25:0]                 writeback_line,
  input  logic [MERGE_DEPTH-1:0]      merge_free,

  input  logic                        refresh_forced,
  input  logic                        refresh_due,
  input  logic                        refresh_pull_ok,
  input  logic                        scrub_due,
  input  logic                        scrub_held,
  input  logic [25:0]                 scrub_line,

  input  logic [6:0]                  ret_tail_gray,

  input  logic                        dfi_phyupd_req,
  output logic                        dfi_phyupd_ack,

  output logic                        window_valid,
  output logic                        window_refresh,
  output logic                        window_write,
  output logic [1:0]                  window_start,
  output logic [25:0]                 window_line,
  output logic [7:0]                  window_id,
  output logic                        window_class_valid,
  output logic [1:0]                  window_class,
  output logic                        window_partial,
  output logic                        window_scrub,
  output logic                        window_writeback,
  output logic [2:0]                  window_merge_index,
  output logic [1:0]                  window_buffer,
  output logic [3:0]                  timing_cl,
  output logic [3:0]                  timing_cwl,
  output logic [3:0]                  timing_trcd
);

  localparam int SOURCE_CLASS0    = 0;
  localparam int SOURCE_WRITEBACK = 1;
  localparam int SOURCE_CLASS1    = 2;
  localparam int SOURCE_CLASS2    = 3;
  localparam int SOURCE_CLASS3    = 4;
  localparam int SOURCE_REFRESH   = 5;
  localparam int SOURCE_SCRUB     = 6;
  localparam int SOURCES          = 7;

  localparam int BUSY_CYCLES      = 24;

  function automatic int class_source(input int c);
    return (c == 0) ? SOURCE_CLASS0 : SOURCE_CLASS1 + c - 1;
  endfunction

  // counter value of an offset from a start phase, never below 0
  function automatic logic [9:0] later(input logic [2:0] start, input logic [9:0] offset);
    logic [10:0] sum;
    sum = 11'(start) + 11'(offset);
    return (sum > 11'd4) ? 10'(sum - 11'd4) : 10'd0;
  endfunction

  // timing values of the configuration copy
  logic [3:0] trcd_setting;
  logic [6:0] cycle_write;
  logic [6:0] cycle_read;
  logic [5:0] write_to_read;
  logic [4:0] read_to_write;

  assign trcd_setting = (config_trcd == 4'd0) ? 4'd1 : config_trcd;

  // bank busy time after its ACT, auto-precharge included
  logic [6:0] write_recovery;
  logic [6:0] read_recovery;

  assign write_recovery = 7'(trcd_setting) + 7'(mode_cwl) + 7'd4 + 7'(mode_write_recovery);
  assign read_recovery  = 7'(trcd_setting) + 7'(config_trtp);
  assign cycle_write    = ((write_recovery > 7'(config_tras)) ? write_recovery : 7'(config_tras)) + 7'(config_trp);
  assign cycle_read     = ((read_recovery > 7'(config_tras)) ? read_recovery : 7'(config_tras)) + 7'(config_trp);

  // CAS to CAS rules as window start offsets, in which tRCD cancels
  assign write_to_read = 6'(mode_cwl) + 6'(config_twtr) + 6'd1;
  assign read_to_write = (5'(mode_cl) + 5'd9 > 5'(mode_cwl)) ? 5'(mode_cl) + 5'd9 - 5'(mode_cwl) : 5'd0;

  // The reload values for each start phase are registered, because the flops of the
  // copy are placed far from the select loop. They trail the copy by one cycle, in
  // which selection is held (see config_apply_ok).
  logic [3:0]      cl;
  logic [3:0]      cwl;
  logic [3:0]      trcd;
  logic [3:0][5:0] next_window;
  logic [3:0][4:0] next_command_write;
  logic [3:0][4:0] next_command_read;
  logic [3:0][4:0] next_rrd_write;
  logic [3:0][4:0] next_rrd_read;
  logic [3:0][6:0] next_faw_write;
  logic [3:0][6:0] next_faw_read;
  logic [3:0][6:0] next_bank_write;
  logic [3:0][6:0] next_bank_read;
  logic [3:0][5:0] next_wtr;
  logic [3:0][4:0] next_rtw;
  logic [3:0][9:0] next_rfc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl                 <= 4'd0;
      cwl                <= 4'd0;
      trcd               <= 4'd0;
      next_window        <= '0;
      next_command_write <= '0;
      next_command_read  <= '0;
      next_rrd_write     <= '0;
      next_rrd_read      <= '0;
      next_faw_write     <= '0;
      next_faw_read      <= '0;
      next_bank_write    <= '0;
      next_bank_read     <= '0;
      next_wtr           <= '0;
      next_rtw           <= '0;
      next_rfc           <= '0;
    end else begin
      cl   <= mode_cl;
      cwl  <= mode_cwl;
      trcd <= trcd_setting;
      for (int d = 0; d < 4; d++) begin
        next_window[d]        <= 6'(later(3'(d), 10'(config_window)));
        next_command_write[d] <= 5'(later(3'(d), 10'(trcd_setting) + 10'd1));
        next_command_read[d]  <= 5'(later(3'(d), 10'(trcd_setting) + 10'd4));
        next_rrd_write[d]     <= 5'(later(3'(d), 10'(config_trrd)));
        next_rrd_read[d]      <= 5'(later(3'(d + 3), 10'(config_trrd)));
        next_faw_write[d]     <= 7'(later(3'(d), 10'(config_tfaw)));
        next_faw_read[d]      <= 7'(later(3'(d + 3), 10'(config_tfaw)));
        next_bank_write[d]    <= 7'(later(3'(d), 10'(cycle_write)));
        next_bank_read[d]     <= 7'(later(3'(d + 3), 10'(cycle_read)));
        next_wtr[d]           <= 6'(later(3'(d), 10'(write_to_read)));
        next_rtw[d]           <= 5'(later(3'(d), 10'(read_to_write)));
        next_rfc[d]           <= later(3'(d), 10'(config_trfc));
      end
    end
  end

  // timing counters, in DRAM clocks from phase 0 of the DFI cycle that a
  // window chosen now would start in
  logic [5:0]      window_ready;
  logic [4:0]      command_ready;
  logic [4:0]      rrd_ready;
  logic [3:0][6:0] faw_ready;
  logic [9:0]      rfc_ready;
  logic [3:0]      ccd_ready;
  logic [5:0]      wtr_ready;
  logic [4:0]      rtw_ready;
  logic [7:0][6:0] bank_ready;

  // The read path drains a decoded line in 12 DRAM clocks, so a read may start once the line two reads
  // back has drained. The PHY may return any read from 4 to 16 phases after its dfi_rddata_en, so the
  // drain is counted from the latest arrival and the next read's data from its earliest.
  localparam int READ_LATENCY_SPREAD = 12;

  logic [5:0]      slot_drained;
  logic [5:0]      slot_free_ready;

  // Every counter has flags beside it that hold (counter <= t) for each t that the rank and bank rules
  // compare with. They are loaded from compares of the counter's candidate values, which run beside the
  // choice, so the select loop starts at flops instead of at magnitude compares.
  logic [3:0]      window_met;
  logic [6:0]      command_met;
  logic [6:0]      rrd_met;
  logic [6:0]      faw_met;
  logic [6:0]      rfc_met;
  logic [6:0]      ccd_met;
  logic [3:0]      wtr_met;
  logic [3:0]      rtw_met;
  logic [3:0]      slot_free_met;
  logic [7:0][6:0] bank_met;

  // flag t is set when value <= t + offset
  function automatic logic [6:0] at_most(input logic [9:0] value, input logic [9:0] offset);
    for (int t = 0; t < 7; t++) begin
      at_most[t] = (value <= 10'(t) + offset);
    end
  endfunction

  // rank rules for a window starting at phase d
  logic [3:0] write_rank_ok;
  logic [3:0] read_rank_ok;
  logic [3:0] refresh_rank_ok;
  logic [7:0][3:0] bank_write_ok;
  logic [7:0][3:0] bank_read_ok;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      write_rank_ok[d] = window_met[d]
                       & command_met[d]
                       & rrd_met[d]
                       & faw_met[d]
                       & rfc_met[d]
                       & ccd_met[d]
                       & rtw_met[d];

      read_rank_ok[d]  = window_met[d]
                       & command_met[d + 3]
                       & rrd_met[d + 3]
                       & faw_met[d + 3]
                       & rfc_met[d + 3]
                       & ccd_met[d + 3]
                       & wtr_met[d]
                       & slot_free_met[d];

      refresh_rank_ok[d] = window_met[d]
                         & command_met[d]
                         & rfc_met[d];

      for (int b = 0; b < 8; b++) begin
        bank_write_ok[b][d] = bank_met[b][d];
        bank_read_ok[b][d]  = bank_met[b][d + 3];
        refresh_rank_ok[d]  = refresh_rank_ok[d] & bank_write_ok[b][d];
      end
    end
  end

  // two return lines stay spare, because the space flag and the
  // reservation both trail the choice by a cycle: at most 62 reads are
  // started ahead of the read data channel
  logic [6:0] ret_tail_sync;
  logic [6:0] ret_tail_binary;
  logic [6:0] ret_reserved;
  logic       ret_space_ok;

  for (genvar i = 0; i < 7; i++) begin : g_ret_tail_sync
    // one stage deeper than the reset synchronizer, so that a pointer cleared by
    // the other domain's reset never arrives ahead of link_hold
    dmc_sync #(.STAGES(3)) u_ret_tail_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (ret_tail_gray[i]),
      .sync_out (ret_tail_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      ret_tail_binary[i] = ^(ret_tail_sync >> i);
    end
  end

  // phy update and general enables
  logic phyupd_req_reg;
  logic [4:0] busy_count;
  logic idle;
  logic base_enable;
  logic window_enable;
  logic queue_enable;
  logic forced;
  logic remote_enable;

  assign idle            = (busy_count == 5'd0) & !window_valid;
  assign base_enable     = remote_enable & !dfi_phyupd_ack;
  assign window_enable   = base_enable & !phyupd_req_reg;
  assign queue_enable    = window_enable & !link_hold;
  assign forced          = refresh_forced & !window_refresh & base_enable;

  // the enables from other units are registered here, because their flops are placed
  // far from the select loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_enable <= 1'b0;
    end else begin
      remote_enable <= init_done & config_valid & !config_pending & !ctrlupd_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phyupd_req_reg <= 1'b0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      phyupd_req_reg <= dfi_phyupd_req;
      dfi_phyupd_ack <= phyupd_req_reg & (dfi_phyupd_ack | (idle & !forced));
    end
  end

  // A copy is taken only in a cycle in which no window can be chosen, so that every window
  // runs with one set of values: once DRAM initialization is done, only after remote_enable
  // has fallen on config_pending. remote_enable stays low in the cycle after the copy, while
  // the registered reload values still hold the previous set. Before initialization is done
  // no window can start.
  assign config_apply_ok = idle & (!init_done | (config_pending & !remote_enable));

  // Pops and merge entries taken by the window register are kept decoded, so that eligibility does
  // not wait for compares of the window fields.
  logic [3:0]             pop_pending;
  logic [MERGE_DEPTH-1:0] merge_claimed;

  // eligibility without DRAM timing
  logic [3:0] class_ready;
  logic [3:0] class_read;
  logic       merge_available;
  logic [2:0] merge_alloc_index;
  logic [MERGE_DEPTH-1:0] merge_free_now;
  logic       writeback_ready;
  logic       scrub_ready;
  logic       requests_ready;

  always_comb begin
    merge_free_now    = merge_free & ~merge_claimed;
    merge_available   = |merge_free_now;
    merge_alloc_index = 3'd0;
    for (int i = MERGE_DEPTH - 1; i >= 0; i--) begin
      if (merge_free_now[i]) begin
        merge_alloc_index = 3'(i);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_read[c]  = !head_write[c] | head_partial[c];
      class_ready[c] = head_valid[c] & !pop_pending[c] & !head_held[c] & queue_enable;
      if (!head_write[c]) begin
        class_ready[c] = class_ready[c] & ret_space_ok;
      end else if (head_partial[c]) begin
        class_ready[c] = class_ready[c] & head_stage_ready[c] & merge_available;
      end else begin
        class_ready[c] = class_ready[c] & head_stage_ready[c];
      end
    end
  end

  // the write-back request is registered, so the one chosen last cycle is still offered
  assign writeback_ready = writeback_valid & queue_enable & !window_writeback;
  assign scrub_ready     = scrub_due & !window_scrub & !scrub_held & merge_available & queue_enable;
  assign requests_ready  = |class_ready | writeback_ready;

  // legal start phases of every source
  logic [SOURCES-1:0][3:0] legal;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] head_ok;
      if (class_read[c]) begin
        head_ok = read_rank_ok & bank_read_ok[head_line[c][2:0]];
      end else begin
        head_ok = write_rank_ok & bank_write_ok[head_line[c][2:0]];
      end
      legal[class_source(c)] = class_ready[c] ? head_ok : 4'd0;
    end

    legal[SOURCE_WRITEBACK] = writeback_ready ? (write_rank_ok & bank_write_ok[writeback_line[2:0]]) : 4'd0;
    legal[SOURCE_SCRUB]     = scrub_ready ? (read_rank_ok & bank_read_ok[scrub_line[2:0]]) : 4'd0;
    legal[SOURCE_REFRESH]   = refresh_rank_ok;
  end

  // class 0, write-backs, classes 1 to 3, then the slack users
  logic                     select_valid;
  logic [SOURCES-1:0]       select_source;
  logic [1:0]               select_start;
  logic                     refresh_wanted;
  logic                     refresh_first;

  assign refresh_wanted = window_enable & !window_refresh & (refresh_due | refresh_pull_ok);
  assign refresh_first  = window_enable & !window_refresh & refresh_due;

  always_comb begin
    select_source = '0;
    if (forced) begin
      select_source[SOURCE_REFRESH] = |legal[SOURCE_REFRESH];
    end else if (|legal[SOURCE_CLASS0]) begin
      select_source[SOURCE_CLASS0] = 1'b1;
    end else if (|legal[SOURCE_WRITEBACK]) begin
      select_source[SOURCE_WRITEBACK] = 1'b1;
    end else if (|legal[SOURCE_CLASS1]) begin
      select_source[SOURCE_CLASS1] = 1'b1;
    end else if (|legal[SOURCE_CLASS2]) begin
      select_source[SOURCE_CLASS2] = 1'b1;
    end else if (|legal[SOURCE_CLASS3]) begin
      select_source[SOURCE_CLASS3] = 1'b1;
    end else if (!requests_ready) begin
      if (refresh_first) begin
        select_source[SOURCE_REFRESH] = |legal[SOURCE_REFRESH];
      end else if (|legal[SOURCE_SCRUB]) begin
        select_source[SOURCE_SCRUB] = 1'b1;
      end else if (refresh_wanted & !scrub_ready) begin
        select_source[SOURCE_REFRESH] = |legal[SOURCE_REFRESH];
      end
    end

    select_valid = |select_source;
  end

  // first legal phase of every source, taken by the one-hot source
  logic [SOURCES-1:0][3:0] first_phase;
  logic [3:0]              select_phase;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      first_phase[s][0] = legal[s][0];
      first_phase[s][1] = legal[s][1] & !legal[s][0];
      first_phase[s][2] = legal[s][2] & !(|legal[s][1:0]);
      first_phase[s][3] = legal[s][3] & !(|legal[s][2:0]);
    end

    select_phase = '0;
    for (int s = 0; s < SOURCES; s++) begin
      select_phase = select_phase | ({4{select_source[s]}} & first_phase[s]);
    end

    // phase 3 when nothing is chosen
    select_start[1] = !(select_phase[0] | select_phase[1]);
    select_start[0] = !(select_phase[0] | select_phase[2]);
  end

  // chosen access
  logic        select_refresh;
  logic        select_read;
  logic [1:0]  select_class;
  logic        select_class_valid;
  logic [25:0] select_line;

  always_comb begin
    select_refresh     = select_source[SOURCE_REFRESH];
    select_class_valid = 1'b0;
    select_class       = 2'd0;
    select_line        = writeback_line;

    if (select_source[SOURCE_CLASS0]) begin
      select_class_valid = 1'b1;
      select_class       = 2'd0;
    end
    if (select_source[SOURCE_CLASS1]) begin
      select_class_valid = 1'b1;
      select_class       = 2'd1;
    end
    if (select_source[SOURCE_CLASS2]) begin
      select_class_valid = 1'b1;
      select_class       = 2'd2;
    end
    if (select_source[SOURCE_CLASS3]) begin
      select_class_valid = 1'b1;
      select_class       = 2'd3;
    end

    if (select_class_valid) begin
      select_line = head_line[select_class];
    end
    if (select_source[SOURCE_SCRUB]) begin
      select_line = scrub_line;
    end
  end

  // read and bank of the choice, from the one-hot source
  logic [7:0] select_bank;

  always_comb begin
    select_read = select_source[SOURCE_SCRUB];
    select_bank = ({8{select_source[SOURCE_WRITEBACK]}} & (8'd1 << writeback_line[2:0]))
                | ({8{select_source[SOURCE_SCRUB]}} & (8'd1 << scrub_line[2:0]));
    for (int c = 0; c < 4; c++) begin
      select_read = select_read | (select_source[class_source(c)] & class_read[c]);
      select_bank = select_bank | ({8{select_source[class_source(c)]}} & (8'd1 << head_line[c][2:0]));
    end
  end

  // reload values that depend on the loop's own state
  logic [3:0][4:0] next_command_refresh;
  logic [3:0][3:0] next_ccd_write;
  logic [3:0][3:0] next_ccd_read;
  logic [3:0][5:0] next_slot_drained;
  logic [5:0]      next_slot_free;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      next_command_refresh[d] = 5'(later(3'(d), 10'd1));
      next_ccd_write[d]       = 4'(later(3'(d), 10'd4));
      next_ccd_read[d]        = 4'(later(3'(d + 3), 10'd4));
      next_slot_drained[d]    = 6'(later(3'(d), 10'(READ_LATENCY_SPREAD) + 10'd12));
      if (slot_drained > 6'(d + READ_LATENCY_SPREAD)) begin
        next_slot_drained[d]  = 6'(later(3'd0, 10'(slot_drained) + 10'd12));
      end
    end
    next_slot_free = 6'(later(3'd0, 10'(slot_drained)));
  end

  function automatic logic [9:0] count_down(input logic [9:0] value);
    return (value > 10'd4) ? value - 10'd4 : 10'd0;
  endfunction

  // flags of every reload value
  logic [3:0][6:0] window_load;
  logic [3:0][6:0] command_refresh_load;
  logic [3:0][6:0] command_read_load;
  logic [3:0][6:0] command_write_load;
  logic [3:0][6:0] rrd_read_load;
  logic [3:0][6:0] rrd_write_load;
  logic [3:0][6:0] rfc_load;
  logic [3:0][6:0] ccd_read_load;
  logic [3:0][6:0] ccd_write_load;
  logic [3:0][6:0] wtr_load;
  logic [3:0][6:0] rtw_load;
  logic [3:0]      slot_free_load;
  logic [3:0][6:0] bank_read_load;
  logic [3:0][6:0] bank_write_load;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      window_load[d]          = at_most(10'(next_window[d]), 10'd0);
      command_refresh_load[d] = at_most(10'(next_command_refresh[d]), 10'd0);
      command_read_load[d]    = at_most(10'(next_command_read[d]), 10'd0);
      command_write_load[d]   = at_most(10'(next_command_write[d]), 10'd0);
      rrd_read_load[d]        = at_most(10'(next_rrd_read[d]), 10'd0);
      rrd_write_load[d]       = at_most(10'(next_rrd_write[d]), 10'd0);
      rfc_load[d]             = at_most(next_rfc[d], 10'd0);
      ccd_read_load[d]        = at_most(10'(next_ccd_read[d]), 10'd0);
      ccd_write_load[d]       = at_most(10'(next_ccd_write[d]), 10'd0);
      wtr_load[d]             = at_most(10'(next_wtr[d]), 10'd0);
      rtw_load[d]             = at_most(10'(next_rtw[d]), 10'd0);
      bank_read_load[d]       = at_most(10'(next_bank_read[d]), 10'd0);
      bank_write_load[d]      = at_most(10'(next_bank_write[d]), 10'd0);
    end
    slot_free_load = 4'(at_most(10'(next_slot_free), 10'd0));
  end

  function automatic logic [6:0] pick(input logic [3:0] phase, input logic [3:0][6:0] flags);
    pick = 7'd0;
    for (int d = 0; d < 4; d++) begin
      pick = pick | ({7{phase[d]}} & flags[d]);
    end
  endfunction

  // bank reload, shared by the eight banks
  logic [6:0] bank_value;
  logic [6:0] bank_value_met;

  assign bank_value     = select_read ? pick(select_phase, next_bank_read) : pick(select_phase, next_bank_write);
  assign bank_value_met = select_read ? pick(select_phase, bank_read_load) : pick(select_phase, bank_write_load);

  // counter and flag reload in the cycle of the choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready  <= '0;
      command_ready <= '0;
      rrd_ready     <= '0;
      faw_ready     <= '0;
      rfc_ready     <= '0;
      ccd_ready     <= '0;
      wtr_ready     <= '0;
      rtw_ready     <= '0;
      slot_drained    <= '0;
      slot_free_ready <= '0;
      bank_ready    <= '0;
      window_met    <= '1;
      command_met   <= '1;
      rrd_met       <= '1;
      faw_met       <= '1;
      rfc_met       <= '1;
      ccd_met       <= '1;
      wtr_met       <= '1;
      rtw_met       <= '1;
      slot_free_met <= '1;
      bank_met      <= '1;
    end else begin
      window_ready  <= 6'(count_down(10'(window_ready)));
      command_ready <= 5'(count_down(10'(command_ready)));
      rrd_ready     <= 5'(count_down(10'(rrd_ready)));
      rfc_ready     <= count_down(rfc_ready);
      ccd_ready     <= 4'(count_down(10'(ccd_ready)));
      wtr_ready     <= 6'(count_down(10'(wtr_ready)));
      rtw_ready     <= 5'(count_down(10'(rtw_ready)));
      slot_drained    <= 6'(count_down(10'(slot_drained)));
      slot_free_ready <= 6'(count_down(10'(slot_free_ready)));
      for (int i = 0; i < 4; i++) begin
        faw_ready[i] <= 7'(count_down(10'(faw_ready[i])));
      end
      for (int b = 0; b < 8; b++) begin
        bank_ready[b] <= 7'(count_down(10'(bank_ready[b])));
      end

      window_met    <= 4'(at_most(10'(window_ready), 10'd4));
      command_met   <= at_most(10'(command_ready), 10'd4);
      rrd_met       <= at_most(10'(rrd_ready), 10'd4);
      faw_met       <= at_most(10'(faw_ready[3]), 10'd4);
      rfc_met       <= at_most(rfc_ready, 10'd4);
      ccd_met       <= at_most(10'(ccd_ready), 10'd4);
      wtr_met       <= 4'(at_most(10'(wtr_ready), 10'd4));
      rtw_met       <= 4'(at_most(10'(rtw_ready), 10'd4));
      slot_free_met <= 4'(at_most(10'(slot_free_ready), 10'd4));
      for (int b = 0; b < 8; b++) begin
        bank_met[b] <= at_most(10'(bank_ready[b]), 10'd4);
      end

      if (select_valid) begin
        window_ready <= next_window[select_start];
        window_met   <= 4'(pick(select_phase, window_load));

        if (select_refresh) begin
          command_ready <= next_command_refresh[select_start];
          command_met   <= pick(select_phase, command_refresh_load);
          rfc_ready     <= next_rfc[select_start];
          rfc_met       <= pick(select_phase, rfc_load);
        end else begin
          for (int i = 1; i < 4; i++) begin
            faw_ready[i] <= 7'(count_down(10'(faw_ready[i - 1])));
          end
          faw_met <= at_most(10'(faw_ready[2]), 10'd4);

          if (select_read) begin
            command_ready   <= next_command_read[select_start];
            command_met     <= pick(select_phase, command_read_load);
            rrd_ready       <= next_rrd_read[select_start];
            rrd_met         <= pick(select_phase, rrd_read_load);
            faw_ready[0]    <= next_faw_read[select_start];
            ccd_ready       <= next_ccd_read[select_start];
            ccd_met         <= pick(select_phase, ccd_read_load);
            rtw_ready       <= next_rtw[select_start];
            rtw_met         <= 4'(pick(select_phase, rtw_load));
            slot_drained    <= next_slot_drained[select_start];
            slot_free_ready <= next_slot_free;
            slot_free_met   <= slot_free_load;
          end else begin
            command_ready <= next_command_write[select_start];
            command_met   <= pick(select_phase, command_write_load);
            rrd_ready     <= next_rrd_write[select_start];
            rrd_met       <= pick(select_phase, rrd_write_load);
            faw_ready[0]  <= next_faw_write[select_start];
            ccd_ready     <= next_ccd_write[select_start];
            ccd_met       <= pick(select_phase, ccd_write_load);
            wtr_ready     <= next_wtr[select_start];
            wtr_met       <= 4'(pick(select_phase, wtr_load));
          end
        end
      end

      for (int b = 0; b < 8; b++) begin
        if (select_bank[b]) begin
          bank_ready[b] <= bank_value;
          bank_met[b]   <= bank_value_met;
        end
      end
    end
  end

`ifdef FORMAL
  // flags against their counters
  always_comb begin
    assert (window_met == 4'(at_most(10'(window_ready), 10'd0)));
    assert (command_met == at_most(10'(command_ready), 10'd0));
    assert (rrd_met == at_most(10'(rrd_ready), 10'd0));
    assert (faw_met == at_most(10'(faw_ready[3]), 10'd0));
    assert (rfc_met == at_most(rfc_ready, 10'd0));
    assert (ccd_met == at_most(10'(ccd_ready), 10'd0));
    assert (wtr_met == 4'(at_most(10'(wtr_ready), 10'd0)));
    assert (rtw_met == 4'(at_most(10'(rtw_ready), 10'd0)));
    assert (slot_free_met == 4'(at_most(10'(slot_free_ready), 10'd0)));
    for (int b = 0; b < 8; b++) begin
      assert (bank_met[b] == at_most(10'(bank_ready[b]), 10'd0));
    end
  end
`endif

  // window register, with the timing values that loaded its counters, so
  // that a configuration copy applied meanwhile never mixes two sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid       <= 1'b0;
      window_refresh     <= 1'b0;
      window_write       <= 1'b0;
      window_start       <= 2'd0;
      window_line        <= '0;
      window_id          <= '0;
      window_class_valid <= 1'b0;
      window_class       <= 2'd0;
      window_partial     <= 1'b0;
      window_scrub       <= 1'b0;
      window_writeback   <= 1'b0;
      window_merge_index <= 3'd0;
      window_buffer      <= 2'd0;
      timing_cl          <= 4'd0;
      timing_cwl         <= 4'd0;
      timing_trcd        <= 4'd1;
    end else begin
      window_valid       <= select_valid;
      window_refresh     <= select_refresh;
      window_write       <= select_valid & !select_refresh & !select_read;
      window_start       <= select_start;
      window_line        <= select_line;
      window_id          <= head_id[select_class];
      window_class_valid <= select_class_valid;
      window_class       <= select_class;
      window_partial     <= select_class_valid & head_write[select_class] & head_partial[select_class];
      window_scrub       <= select_source[SOURCE_SCRUB];
      window_writeback   <= select_source[SOURCE_WRITEBACK];
      window_merge_index <= select_source[SOURCE_WRITEBACK] ? writeback_index : merge_alloc_index;
      window_buffer      <= head_buffer[select_class];
      timing_cl          <= cl;
      timing_cwl         <= cwl;
      timing_trcd        <= trcd;
    end
  end

  // decoded copies of the window fields
  logic select_merge;

  always_comb begin
    select_merge = select_source[SOURCE_SCRUB];
    for (int c = 0; c < 4; c++) begin
      select_merge = select_merge | (select_source[class_source(c)] & head_write[c] & head_partial[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending   <= '0;
      merge_claimed <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        pop_pending[c] <= select_source[class_source(c)];
      end
      for (int i = 0; i < MERGE_DEPTH; i++) begin
        merge_claimed[i] <= select_merge & (merge_alloc_index == 3'(i));
      end
    end
  end

`ifdef FORMAL
  // decoded fields against the window register
  always_comb begin
    assert (!window_refresh | window_valid);
    assert (!window_scrub | window_valid);
    assert (!window_writeback | window_valid);
    for (int c = 0; c < 4; c++) begin
      assert (pop_pending[c] == (window_valid & window_class_valid & (window_class == 2'(c))));
    end
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      assert (merge_claimed[i] == (window_valid & (window_partial | window_scrub) & (window_merge_index == 3'(i))));
    end
  end
`endif

  // busy count covers the window, its write data and its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= 5'd0;
    end else if (select_valid) begin
      busy_count <= 5'(BUSY_CYCLES);
    end else if (busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  // return lines reserved by selected reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_reserved <= 7'd0;
      ret_space_ok <= 1'b0;
    end else if (link_clear) begin
      ret_reserved <= 7'd0;
      ret_space_ok <= 1'b0;
    end else begin
      if (window_valid & window_class_valid & !window_write & !window_partial) begin
        ret_reserved <= ret_reserved + 7'd1;
      end
      ret_space_ok <= !link_hold & ((ret_reserved - ret_tail_binary) < 7'd61);
    end
  end

endmodule
