module scheduler_equivalence (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_hold,
  input  logic              link_clear,
  input  logic [3:0]        mode_cl,
  input  logic [3:0]        mode_cwl,
  input  logic [3:0]        config_trcd,
  input  logic [3:0]        config_trp,
  input  logic [5:0]        config_tras,
  input  logic [3:0]        config_trtp,
  input  logic [4:0]        mode_write_recovery,
  input  logic [3:0]        config_twtr,
  input  logic [3:0]        config_trrd,
  input  logic [5:0]        config_tfaw,
  input  logic [4:0]        config_window,
  input  logic [8:0]        config_trfc,
  input  logic              config_valid,
  input  logic              config_pending,
  input  logic              init_done,
  input  logic              ctrlupd_busy,
  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_write,
  input  logic [3:0]        head_partial,
  input  logic [3:0]        head_stage_ready,
  input  logic [3:0][1:0]   head_buffer,
  input  logic [3:0][25:0]  head_line,
  input  logic [3:0][7:0]   head_id,
  input  logic [3:0]        head_held,
  input  logic              writeback_valid,
  input  logic [2:0]        writeback_index,
  input  logic [25:0]       writeback_line,
  input  logic [3:0]        merge_free,
  input  logic              refresh_forced,
  input  logic              refresh_due,
  input  logic              refresh_pull_ok,
  input  logic              scrub_due,
  input  logic              scrub_held,
  input  logic [25:0]       scrub_line,
  input  logic [6:0]        ret_tail_gray,
  input  logic              dfi_phyupd_req
);

  logic          old_config_apply_ok;
  logic          old_dfi_phyupd_ack;
  logic          old_window_valid;
  logic          old_window_refresh;
  logic          old_window_write;
  logic [1:0]    old_window_start;
  logic [25:0]   old_window_line;
  logic [7:0]    old_window_id;
  logic          old_window_class_valid;
  logic [1:0]    old_window_class;
  logic          old_window_partial;
  logic          old_window_scrub;
  logic          old_window_writeback;
  logic [2:0]    old_window_merge_index;
  logic [1:0]    old_window_buffer;
  logic [3:0]    old_timing_cl;
  logic [3:0]    old_timing_cwl;
  logic [3:0]    old_timing_trcd;

  logic          new_config_apply_ok;
  logic          new_dfi_phyupd_ack;
  logic          new_window_valid;
  logic          new_window_refresh;
  logic          new_window_write;
  logic [1:0]    new_window_start;
  logic [25:0]   new_window_line;
  logic [7:0]    new_window_id;
  logic          new_window_class_valid;
  logic [1:0]    new_window_class;
  logic          new_window_partial;
  logic          new_window_scrub;
  logic          new_window_writeback;
  logic [2:0]    new_window_merge_index;
  logic [1:0]    new_window_buffer;
  logic [3:0]    new_timing_cl;
  logic [3:0]    new_timing_cwl;
  logic [3:0]    new_timing_trcd;

  dmc_scheduler_old #(.MERGE_DEPTH(4)) u_old (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_hold            (link_hold),
    .link_clear           (link_clear),
    .mode_cl              (mode_cl),
    .mode_cwl             (mode_cwl),
    .config_trcd          (config_trcd),
    .config_trp           (config_trp),
    .config_tras          (config_tras),
    .config_trtp          (config_trtp),
    .mode_write_recovery  (mode_write_recovery),
    .config_twtr          (config_twtr),
    .config_trrd          (config_trrd),
    .config_tfaw          (config_tfaw),
    .config_window        (config_window),
    .config_trfc          (config_trfc),
    .config_valid         (config_valid),
    .config_pending       (config_pending),
    .config_apply_ok      (old_config_apply_ok),
    .init_done            (init_done),
    .ctrlupd_busy         (ctrlupd_busy),
    .head_valid           (head_valid),
    .head_write           (head_write),
    .head_partial         (head_partial),
    .head_stage_ready     (head_stage_ready),
    .head_buffer          (head_buffer),
    .head_line            (head_line),
    .head_id              (head_id),
    .head_held            (head_held),
    .writeback_valid      (writeback_valid),
    .writeback_index      (writeback_index),
    .writeback_line       (writeback_line),
    .merge_free           (merge_free),
    .refresh_forced       (refresh_forced),
    .refresh_due          (refresh_due),
    .refresh_pull_ok      (refresh_pull_ok),
    .scrub_due            (scrub_due),
    .scrub_held           (scrub_held),
    .scrub_line           (scrub_line),
    .ret_tail_gray        (ret_tail_gray),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_ack       (old_dfi_phyupd_ack),
    .window_valid         (old_window_valid),
    .window_refresh       (old_window_refresh),
    .window_write         (old_window_write),
    .window_start         (old_window_start),
    .window_line          (old_window_line),
    .window_id            (old_window_id),
    .window_class_valid   (old_window_class_valid),
    .window_class         (old_window_class),
    .window_partial       (old_window_partial),
    .window_scrub         (old_window_scrub),
    .window_writeback     (old_window_writeback),
    .window_merge_index   (old_window_merge_index),
    .window_buffer        (old_window_buffer),
    .timing_cl            (old_timing_cl),
    .timing_cwl           (old_timing_cwl),
    .timing_trcd          (old_timing_trcd)
  );

  dmc_scheduler #(.MERGE_DEPTH(4)) u_new (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_hold            (link_hold),
    .link_clear           (link_clear),
    .mode_cl              (mode_cl),
    .mode_cwl             (mode_cwl),
    .config_trcd          (config_trcd),
    .config_trp           (config_trp),
    .config_tras          (config_tras),
    .config_trtp          (config_trtp),
    .mode_write_recovery  (mode_write_recovery),
    .config_twtr          (config_twtr),
    .config_trrd          (config_trrd),
    .config_tfaw          (config_tfaw),
    .config_window        (config_window),
    .config_trfc          (config_trfc),
    .config_valid         (config_valid),
    .config_pending       (config_pending),
    .config_apply_ok      (new_config_apply_ok),
    .init_done            (init_done),
    .ctrlupd_busy         (ctrlupd_busy),
    .head_valid           (head_valid),
    .head_write           (head_write),
    .head_partial         (head_partial),
    .head_stage_ready     (head_stage_ready),
    .head_buffer          (head_buffer),
    .head_line            (head_line),
    .head_id              (head_id),
    .head_held            (head_held),
    .writeback_valid      (writeback_valid),
    .writeback_index      (writeback_index),
    .writeback_line       (writeback_line),
    .merge_free           (merge_free),
    .refresh_forced       (refresh_forced),
    .refresh_due          (refresh_due),
    .refresh_pull_ok      (refresh_pull_ok),
    .scrub_due            (scrub_due),
    .scrub_held           (scrub_held),
    .scrub_line           (scrub_line),
    .ret_tail_gray        (ret_tail_gray),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_ack       (new_dfi_phyupd_ack),
    .window_valid         (new_window_valid),
    .window_refresh       (new_window_refresh),
    .window_write         (new_window_write),
    .window_start         (new_window_start),
    .window_line          (new_window_line),
    .window_id            (new_window_id),
    .window_class_valid   (new_window_class_valid),
    .window_class         (new_window_class),
    .window_partial       (new_window_partial),
    .window_scrub         (new_window_scrub),
    .window_writeback     (new_window_writeback),
    .window_merge_index   (new_window_merge_index),
    .window_buffer        (new_window_buffer),
    .timing_cl            (new_timing_cl),
    .timing_cwl           (new_timing_cwl),
    .timing_trcd          (new_timing_trcd)
  );

  // both start from one reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ports
  always_comb begin
    assert (old_config_apply_ok == new_config_apply_ok);
    assert (old_dfi_phyupd_ack == new_dfi_phyupd_ack);
    assert (old_window_valid == new_window_valid);
    assert (old_window_refresh == new_window_refresh);
    assert (old_window_write == new_window_write);
    assert (old_window_start == new_window_start);
    assert (old_window_line == new_window_line);
    assert (old_window_id == new_window_id);
    assert (old_window_class_valid == new_window_class_valid);
    assert (old_window_class == new_window_class);
    assert (old_window_partial == new_window_partial);
    assert (old_window_scrub == new_window_scrub);
    assert (old_window_writeback == new_window_writeback);
    assert (old_window_merge_index == new_window_merge_index);
    assert (old_window_buffer == new_window_buffer);
    assert (old_timing_cl == new_timing_cl);
    assert (old_timing_cwl == new_timing_cwl);
    assert (old_timing_trcd == new_timing_trcd);
  end

  // registers, which induction needs as invariants
  always_comb begin
    assert (u_old.cl == u_new.cl);
    assert (u_old.cwl == u_new.cwl);
    assert (u_old.trcd == u_new.trcd);
    assert (u_old.next_window == u_new.next_window);
    assert (u_old.next_command_write == u_new.next_command_write);
    assert (u_old.next_command_read == u_new.next_command_read);
    assert (u_old.next_rrd_write == u_new.next_rrd_write);
    assert (u_old.next_rrd_read == u_new.next_rrd_read);
    assert (u_old.next_faw_write == u_new.next_faw_write);
    assert (u_old.next_faw_read == u_new.next_faw_read);
    assert (u_old.next_bank_write == u_new.next_bank_write);
    assert (u_old.next_bank_read == u_new.next_bank_read);
    assert (u_old.next_wtr == u_new.next_wtr);
    assert (u_old.next_rtw == u_new.next_rtw);
    assert (u_old.next_rfc == u_new.next_rfc);
    assert (u_old.window_ready == u_new.window_ready);
    assert (u_old.command_ready == u_new.command_ready);
    assert (u_old.rrd_ready == u_new.rrd_ready);
    assert (u_old.faw_ready == u_new.faw_ready);
    assert (u_old.rfc_ready == u_new.rfc_ready);
    assert (u_old.ccd_ready == u_new.ccd_ready);
    assert (u_old.wtr_ready == u_new.wtr_ready);
    assert (u_old.rtw_ready == u_new.rtw_ready);
    assert (u_old.bank_ready == u_new.bank_ready);
    assert (u_old.slot_drained == u_new.slot_drained);
    assert (u_old.slot_free_ready == u_new.slot_free_ready);
    assert (u_old.ret_tail_sync == u_new.ret_tail_sync);
    assert (u_old.ret_reserved == u_new.ret_reserved);
    assert (u_old.ret_space_ok == u_new.ret_space_ok);
    assert (u_old.remote_enable == u_new.remote_enable);
    assert (u_old.phyupd_req_reg == u_new.phyupd_req_reg);
    assert (u_old.busy_count == u_new.busy_count);
  end

endmodule
