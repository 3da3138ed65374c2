module keady_dmc #(
  parameter int MERGE_DEPTH = 2
) (
  input  logic         ctl_clk,
  input  logic         fab_clk,
  input  logic         io_clk,
  input  logic         scan_clk,
  input  logic         ctl_rst_n,
  input  logic         fab_rst_n,
  input  logic         io_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [31:0]  fab_req_addr,
  input  logic [7:0]   fab_req_id,
  input  logic [1:0]   fab_req_class,
  input  logic         fab_req_write,

  input  logic         fab_wdata_valid,
  output logic         fab_wdata_ready,
  input  logic [63:0]  fab_wdata_data,
  input  logic [7:0]   fab_wdata_strb,
  input  logic         fab_wdata_last,

  output logic         fab_rdata_valid,
  input  logic         fab_rdata_ready,
  output logic [63:0]  fab_rdata_data,
  output logic [7:0]   fab_rdata_id,
  output logic         fab_rdata_last,
  output logic         fab_rdata_error,

  output logic         fab_irq,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic [63:0]  dfi_address,
  output logic [11:0]  dfi_bank,
  output logic [3:0]   dfi_ras_n,
  output logic [3:0]   dfi_cas_n,
  output logic [3:0]   dfi_we_n,
  output logic [3:0]   dfi_cs_n,
  output logic [3:0]   dfi_cke,
  output logic [3:0]   dfi_odt,
  output logic [3:0]   dfi_reset_n,
  output logic [3:0]   dfi_wrdata_en,
  output logic [319:0] dfi_wrdata,
  output logic [39:0]  dfi_wrdata_mask,
  output logic [3:0]   dfi_rddata_en,
  output logic         dfi_init_start,
  output logic         dfi_ctrlupd_req,
  output logic         dfi_phyupd_ack,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  input  logic         dfi_init_complete,
  input  logic         dfi_ctrlupd_ack,
  input  logic         dfi_phyupd_req,
  input  logic [1:0]   dfi_phyupd_type,

  input  logic [147:0] io_to_l2_in,
  output logic [147:0] io_to_l2_out,
  input  logic [147:0] l2_to_io_in,
  output logic [147:0] l2_to_io_out
);

  // clocks
  logic ctl_clk_int;
  logic fab_clk_int;
  logic io_clk_int;

  dmc_clock_mux u_ctl_clock_mux (
    .func_clk    (ctl_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ctl_clk_int)
  );

  dmc_clock_mux u_fab_clock_mux (
    .func_clk    (fab_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (fab_clk_int)
  );

  dmc_clock_mux u_io_clock_mux (
    .func_clk    (io_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (io_clk_int)
  );

  // resets
  logic ctl_rst_sync_n;
  logic fab_rst_sync_n;
  logic io_rst_sync_n;

  dmc_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk_int),
    .rst_n     (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_rst_sync_n)
  );

  dmc_reset_sync u_fab_reset_sync (
    .clk       (fab_clk_int),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  dmc_reset_sync u_io_reset_sync (
    .clk       (io_clk_int),
    .rst_n     (io_rst_n),
    .test_mode (test_mode),
    .rst_n_out (io_rst_sync_n)
  );

  // link hold and clear on each side
  logic ctl_active_fab;
  logic fab_link_hold;
  logic fab_link_clear;
  logic fab_active_ctl;
  logic ctl_link_hold;
  logic ctl_link_clear;
  logic count_restart;
  logic init_done_before_hold;

  dmc_sync u_ctl_reset_to_fab (
    .clk      (fab_clk_int),
    .rst_n    (fab_rst_sync_n),
    .async_in (ctl_rst_sync_n),
    .sync_out (ctl_active_fab)
  );

  assign fab_link_hold = !ctl_active_fab;

  always_ff @(posedge fab_clk_int or negedge fab_rst_sync_n) begin
    if (!fab_rst_sync_n) begin
      fab_link_clear <= 1'b1;
    end else begin
      fab_link_clear <= fab_link_hold;
    end
  end

  dmc_sync u_fab_reset_to_ctl (
    .clk      (ctl_clk_int),
    .rst_n    (ctl_rst_sync_n),
    .async_in (fab_rst_sync_n),
    .sync_out (fab_active_ctl)
  );

  assign ctl_link_hold = !fab_active_ctl;

  always_ff @(posedge ctl_clk_int or negedge ctl_rst_sync_n) begin
    if (!ctl_rst_sync_n) begin
      ctl_link_clear <= 1'b1;
    end else begin
      ctl_link_clear <= ctl_link_hold;
    end
  end

  assign count_restart = ctl_link_hold & !ctl_link_clear;

  // The registers that the ctl copy is made from are cleared only when both domains are in reset, so
  // this synchronizer has no reset of its own: a fab reset must not hide the ctl reset from them.
  logic ctl_active_regs;
  logic ctl_reset_fab;

  dmc_sync u_ctl_reset_to_regs (
    .clk      (fab_clk_int),
    .rst_n    (1'b1),
    .async_in (ctl_rst_sync_n),
    .sync_out (ctl_active_regs)
  );

  assign ctl_reset_fab = !ctl_active_regs;

  // configuration fields of the ctl copy
  logic [191:0] config_fab;
  logic         config_write;
  logic         config_busy;
  logic [127:0] status_fab;
  logic         status_update;
  logic [191:0] config_ctl;
  logic         config_valid;
  logic         config_pending;
  logic         config_apply_ok;
  logic [127:0] status_ctl;

  logic         config_start;
  logic         config_scrub_enable;
  logic         config_ctrlupd_enable;
  logic [3:0]   config_cl;
  logic [3:0]   config_cwl;
  logic [3:0]   config_trcd;
  logic [3:0]   config_trp;
  logic [5:0]   config_tras;
  logic [3:0]   config_trtp;
  logic [3:0]   config_twr;
  logic [3:0]   config_twtr;
  logic [3:0]   config_trrd;
  logic [5:0]   config_tfaw;
  logic [4:0]   config_window;
  logic [8:0]   config_trfc;
  logic [13:0]  config_trefi;
  logic [9:0]   config_reset_wait;
  logic [9:0]   config_cke_wait;
  logic [15:0]  config_scrub_interval;

  assign config_start          = config_ctl[0];
  assign config_scrub_enable   = config_ctl[1];
  assign config_ctrlupd_enable = config_ctl[2];
  assign config_cl             = config_ctl[35:32];
  assign config_cwl            = config_ctl[39:36];
  assign config_trcd           = config_ctl[43:40];
  assign config_trp            = config_ctl[47:44];
  assign config_tras           = config_ctl[53:48];
  assign config_trtp           = config_ctl[59:56];
  assign config_twr            = config_ctl[63:60];
  assign config_twtr           = config_ctl[67:64];
  assign config_trrd           = config_ctl[71:68];
  assign config_tfaw           = config_ctl[77:72];
  assign config_window         = config_ctl[84:80];
  assign config_trfc           = config_ctl[104:96];
  assign config_trefi          = config_ctl[125:112];
  assign config_reset_wait     = config_ctl[137:128];
  assign config_cke_wait       = config_ctl[153:144];
  assign config_scrub_interval = config_ctl[175:160];

  // fab side
  logic             desc_write_en;
  logic [7:0]       desc_write_addr;
  logic [63:0]      desc_write_data;
  logic [2:0]       line_write_en;
  logic [2:0][7:0]  line_write_addr;
  logic [2:0][31:0] line_write_data;
  logic [2:0][31:0] line_write_mask;
  logic [3:0][6:0]  desc_head_gray;
  logic [3:0][6:0]  desc_tail_gray;
  logic [3:0][4:0]  line_free_gray;
  logic [2:0]       ret_read_en;
  logic [2:0][7:0]  ret_read_addr;
  logic [2:0][31:0] ret_read_data;
  logic [6:0]       ret_head_gray;
  logic [6:0]       ret_tail_gray;

  dmc_fab_request u_fab_request (
    .clk             (fab_clk_int),
    .rst_n           (fab_rst_sync_n),
    .link_hold       (fab_link_hold),
    .link_clear      (fab_link_clear),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_addr    (fab_req_addr),
    .fab_req_id      (fab_req_id),
    .fab_req_class   (fab_req_class),
    .fab_req_write   (fab_req_write),
    .fab_wdata_valid (fab_wdata_valid),
    .fab_wdata_ready (fab_wdata_ready),
    .fab_wdata_data  (fab_wdata_data),
    .fab_wdata_strb  (fab_wdata_strb),
    .fab_wdata_last  (fab_wdata_last),
    .desc_write_en   (desc_write_en),
    .desc_write_addr (desc_write_addr),
    .desc_write_data (desc_write_data),
    .line_write_en   (line_write_en),
    .line_write_addr (line_write_addr),
    .line_write_data (line_write_data),
    .line_write_mask (line_write_mask),
    .desc_head_gray  (desc_head_gray),
    .desc_tail_gray  (desc_tail_gray),
    .line_free_gray  (line_free_gray)
  );

  dmc_fab_return u_fab_return (
    .clk             (fab_clk_int),
    .rst_n           (fab_rst_sync_n),
    .link_hold       (fab_link_hold),
    .link_clear      (fab_link_clear),
    .ret_read_en     (ret_read_en),
    .ret_read_addr   (ret_read_addr),
    .ret_read_data   (ret_read_data),
    .ret_head_gray   (ret_head_gray),
    .ret_tail_gray   (ret_tail_gray),
    .fab_rdata_valid (fab_rdata_valid),
    .fab_rdata_ready (fab_rdata_ready),
    .fab_rdata_data  (fab_rdata_data),
    .fab_rdata_id    (fab_rdata_id),
    .fab_rdata_last  (fab_rdata_last),
    .fab_rdata_error (fab_rdata_error)
  );

  dmc_ahb_regs u_ahb_regs (
    .clk           (fab_clk_int),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ctl_reset     (ctl_reset_fab),
    .config_fab    (config_fab),
    .config_write  (config_write),
    .config_busy   (config_busy),
    .status_fab    (status_fab),
    .status_update (status_update),
    .fab_irq       (fab_irq)
  );

  dmc_config_sync u_config_sync (
    .fab_clk         (fab_clk_int),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_link_hold   (fab_link_hold),
    .ctl_link_hold   (ctl_link_hold),
    .config_fab      (config_fab),
    .config_write    (config_write),
    .config_busy     (config_busy),
    .status_fab      (status_fab),
    .status_update   (status_update),
    .ctl_clk         (ctl_clk_int),
    .ctl_rst_n       (ctl_rst_sync_n),
    .config_ctl      (config_ctl),
    .config_valid    (config_valid),
    .config_pending  (config_pending),
    .config_apply_ok (config_apply_ok),
    .status_ctl      (status_ctl)
  );

  // SRAMs, written by the producer on port A
  logic             desc_read_en;
  logic [7:0]       desc_read_addr;
  logic [63:0]      desc_read_data;
  logic [2:0]       line_read_en;
  logic [2:0][7:0]  line_read_addr;
  logic [2:0][31:0] line_read_data;
  logic [2:0]       ret_write_en;
  logic [2:0][7:0]  ret_write_addr;
  logic [2:0][31:0] ret_write_data;

  dmc_sram_2p u_desc_ram0 (
    .scan_en    (scan_en),
    .write_clk  (fab_clk_int),
    .write_en   (desc_write_en),
    .write_addr (desc_write_addr),
    .write_data (desc_write_data[31:0]),
    .write_mask (32'hFFFF_FFFF),
    .read_clk   (ctl_clk_int),
    .read_en    (desc_read_en),
    .read_addr  (desc_read_addr),
    .read_data  (desc_read_data[31:0])
  );

  dmc_sram_2p u_desc_ram1 (
    .scan_en    (scan_en),
    .write_clk  (fab_clk_int),
    .write_en   (desc_write_en),
    .write_addr (desc_write_addr),
    .write_data (desc_write_data[63:32]),
    .write_mask (32'hFFFF_FFFF),
    .read_clk   (ctl_clk_int),
    .read_en    (desc_read_en),
    .read_addr  (desc_read_addr),
    .read_data  (desc_read_data[63:32])
  );

  dmc_sram_2p u_wdata_ram0 (
    .scan_en    (scan_en),
    .write_clk  (fab_clk_int),
    .write_en   (line_write_en[0]),
    .write_addr (line_write_addr[0]),
    .write_data (line_write_data[0]),
    .write_mask (line_write_mask[0]),
    .read_clk   (ctl_clk_int),
    .read_en    (line_read_en[0]),
    .read_addr  (line_read_addr[0]),
    .read_data  (line_read_data[0])
  );

  dmc_sram_2p u_wdata_ram1 (
    .scan_en    (scan_en),
    .write_clk  (fab_clk_int),
    .write_en   (line_write_en[1]),
    .write_addr (line_write_addr[1]),
    .write_data (line_write_data[1]),
    .write_mask (line_write_mask[1]),
    .read_clk   (ctl_clk_int),
    .read_en    (line_read_en[1]),
    .read_addr  (line_read_addr[1]),
    .read_data  (line_read_data[1])
  );

  dmc_sram_2p u_wdata_ram2 (
    .scan_en    (scan_en),
    .write_clk  (fab_clk_int),
    .write_en   (line_write_en[2]),
    .write_addr (line_write_addr[2]),
    .write_data (line_write_data[2]),
    .write_mask (line_write_mask[2]),
    .read_clk   (ctl_clk_int),
    .read_en    (line_read_en[2]),
    .read_addr  (line_read_addr[2]),
    .read_data  (line_read_data[2])
  );

  dmc_sram_2p u_return_ram0 (
    .scan_en    (scan_en),
    .write_clk  (ctl_clk_int),
    .write_en   (ret_write_en[0]),
    .write_addr (ret_write_addr[0]),
    .write_data (ret_write_data[0]),
    .write_mask (32'hFFFF_FFFF),
    .read_clk   (fab_clk_int),
    .read_en    (ret_read_en[0]),
    .read_addr  (ret_read_addr[0]),
    .read_data  (ret_read_data[0])
  );

  dmc_sram_2p u_return_ram1 (
    .scan_en    (scan_en),
    .write_clk  (ctl_clk_int),
    .write_en   (ret_write_en[1]),
    .write_addr (ret_write_addr[1]),
    .write_data (ret_write_data[1]),
    .write_mask (32'hFFFF_FFFF),
    .read_clk   (fab_clk_int),
    .read_en    (ret_read_en[1]),
    .read_addr  (ret_read_addr[1]),
    .read_data  (ret_read_data[1])
  );

  dmc_sram_2p u_return_ram2 (
    .scan_en    (scan_en),
    .write_clk  (ctl_clk_int),
    .write_en   (ret_write_en[2]),
    .write_addr (ret_write_addr[2]),
    .write_data (ret_write_data[2]),
    .write_mask (32'hFFFF_FFFF),
    .read_clk   (fab_clk_int),
    .read_en    (ret_read_en[2]),
    .read_addr  (ret_read_addr[2]),
    .read_data  (ret_read_data[2])
  );

  // ctl side
  logic [3:0]        head_valid;
  logic [3:0]        head_write;
  logic [3:0]        head_partial;
  logic [3:0]        head_stage_ready;
  logic [3:0][1:0]   head_buffer;
  logic [3:0][25:0]  head_line;
  logic [3:0][7:0]   head_id;
  logic [3:0]        head_held;
  logic [263:0]      writeback_data;
  logic              writeback_done;
  logic [3:0]        stage_release;
  logic [3:0][287:0] stage_line;

  logic [MERGE_DEPTH-1:0] merge_free;
  logic              writeback_valid;
  logic [2:0]        writeback_index;
  logic [25:0]       writeback_line;
  logic              merge_valid;
  logic [2:0]        merge_index;
  logic [255:0]      merge_data;
  logic [7:0]        merge_uncorrectable;
  logic              merge_corrected;

  logic              refresh_forced;
  logic              refresh_due;
  logic              refresh_pull_ok;
  logic [4:0]        refresh_credit;
  logic              scrub_due;
  logic              scrub_held;
  logic [25:0]       scrub_line;

  logic              init_done;
  logic [3:0]        mode_cl;
  logic [3:0]        mode_cwl;
  logic [4:0]        mode_write_recovery;
  logic              ctrlupd_busy;
  logic [3:0]        timing_cl;
  logic [3:0]        timing_cwl;
  logic [3:0]        timing_trcd;

  logic              window_valid;
  logic              window_refresh;
  logic              window_write;
  logic [1:0]        window_start;
  logic [25:0]       window_line;
  logic [7:0]        window_id;
  logic              window_class_valid;
  logic [1:0]        window_class;
  logic              window_partial;
  logic              window_scrub;
  logic              window_writeback;
  logic [2:0]        window_merge_index;
  logic [1:0]        window_buffer;

  logic [25:0]       error_line;
  logic [1:0]        error_source;
  logic [15:0]       corrected_count;
  logic [15:0]       uncorrectable_count;

  dmc_queue_head u_queue_head (
    .clk                 (ctl_clk_int),
    .rst_n               (ctl_rst_sync_n),
    .link_hold           (ctl_link_hold),
    .link_clear          (ctl_link_clear),
    .desc_head_gray      (desc_head_gray),
    .desc_tail_gray      (desc_tail_gray),
    .line_free_gray      (line_free_gray),
    .desc_read_en        (desc_read_en),
    .desc_read_addr      (desc_read_addr),
    .desc_read_data      (desc_read_data[41:0]),
    .line_read_en        (line_read_en),
    .line_read_addr      (line_read_addr),
    .line_read_data      (line_read_data),
    .head_valid          (head_valid),
    .head_write          (head_write),
    .head_partial        (head_partial),
    .head_stage_ready    (head_stage_ready),
    .head_buffer         (head_buffer),
    .head_line           (head_line),
    .head_id             (head_id),
    .window_valid        (window_valid),
    .window_class_valid  (window_class_valid),
    .window_class        (window_class),
    .window_write        (window_write),
    .window_partial      (window_partial),
    .window_buffer       (window_buffer),
    .stage_release       (stage_release),
    .stage_line          (stage_line)
  );

  dmc_scheduler #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_scheduler (
    .clk                 (ctl_clk_int),
    .rst_n               (ctl_rst_sync_n),
    .link_hold           (ctl_link_hold),
    .link_clear          (ctl_link_clear),
    .mode_cl             (mode_cl),
    .mode_cwl            (mode_cwl),
    .mode_write_recovery (mode_write_recovery),
    .config_trcd         (config_trcd),
    .config_trp          (config_trp),
    .config_tras         (config_tras),
    .config_trtp         (config_trtp),
    .config_twtr         (config_twtr),
    .config_trrd         (config_trrd),
    .config_tfaw         (config_tfaw),
    .config_window       (config_window),
    .config_trfc         (config_trfc),
    .config_valid        (config_valid),
    .config_pending      (config_pending),
    .config_apply_ok     (config_apply_ok),
    .init_done           (init_done),
    .ctrlupd_busy        (ctrlupd_busy),
    .head_valid          (head_valid),
    .head_write          (head_write),
    .head_partial        (head_partial),
    .head_stage_ready    (head_stage_ready),
    .head_buffer         (head_buffer),
    .head_line           (head_line),
    .head_id             (head_id),
    .head_held           (head_held),
    .writeback_valid     (writeback_valid),
    .writeback_index     (writeback_index),
    .writeback_line      (writeback_line),
    .merge_free          (merge_free),
    .refresh_forced      (refresh_forced),
    .refresh_due         (refresh_due),
    .refresh_pull_ok     (refresh_pull_ok),
    .scrub_due           (scrub_due),
    .scrub_held          (scrub_held),
    .scrub_line          (scrub_line),
    .ret_tail_gray       (ret_tail_gray),
    .dfi_phyupd_req      (dfi_phyupd_req),
    .dfi_phyupd_ack      (dfi_phyupd_ack),
    .window_valid        (window_valid),
    .window_refresh      (window_refresh),
    .window_write        (window_write),
    .window_start        (window_start),
    .window_line         (window_line),
    .window_id           (window_id),
    .window_class_valid  (window_class_valid),
    .window_class        (window_class),
    .window_partial      (window_partial),
    .window_scrub        (window_scrub),
    .window_writeback    (window_writeback),
    .window_merge_index  (window_merge_index),
    .window_buffer       (window_buffer),
    .timing_cl           (timing_cl),
    .timing_cwl          (timing_cwl),
    .timing_trcd         (timing_trcd)
  );

  dmc_refresh u_refresh (
    .clk              (ctl_clk_int),
    .rst_n            (ctl_rst_sync_n),
    .init_done        (init_done),
    .config_trefi     (config_trefi),
    .refresh_selected (window_valid & window_refresh),
    .refresh_forced   (refresh_forced),
    .refresh_due      (refresh_due),
    .refresh_pull_ok  (refresh_pull_ok),
    .refresh_credit   (refresh_credit)
  );

  dmc_scrub u_scrub (
    .clk                   (ctl_clk_int),
    .rst_n                 (ctl_rst_sync_n),
    .init_done             (init_done),
    .config_scrub_enable   (config_scrub_enable),
    .config_scrub_interval (config_scrub_interval),
    .scrub_selected        (window_valid & window_scrub),
    .scrub_due             (scrub_due),
    .scrub_line            (scrub_line)
  );

  dmc_merge_buffer #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_merge_buffer (
    .clk                 (ctl_clk_int),
    .rst_n               (ctl_rst_sync_n),
    .link_clear          (ctl_link_clear),
    .window_valid        (window_valid),
    .window_partial      (window_partial),
    .window_scrub        (window_scrub),
    .window_writeback    (window_writeback),
    .window_merge_index  (window_merge_index),
    .window_line         (window_line),
    .window_buffer       (window_buffer),
    .stage_line          (stage_line),
    .merge_free          (merge_free),
    .writeback_valid     (writeback_valid),
    .writeback_index     (writeback_index),
    .writeback_line      (writeback_line),
    .writeback_data      (writeback_data),
    .writeback_done      (writeback_done),
    .head_line           (head_line),
    .head_held           (head_held),
    .scrub_line          (scrub_line),
    .scrub_held          (scrub_held),
    .merge_valid         (merge_valid),
    .merge_index         (merge_index),
    .merge_data          (merge_data),
    .merge_uncorrectable (merge_uncorrectable),
    .merge_corrected     (merge_corrected)
  );

  dmc_write_path u_write_path (
    .clk              (ctl_clk_int),
    .rst_n            (ctl_rst_sync_n),
    .timing_cwl       (timing_cwl),
    .timing_trcd      (timing_trcd),
    .window_valid     (window_valid),
    .window_write     (window_write),
    .window_writeback (window_writeback),
    .window_start     (window_start),
    .window_buffer    (window_buffer),
    .stage_line       (stage_line),
    .stage_release    (stage_release),
    .writeback_data   (writeback_data),
    .writeback_done   (writeback_done),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_odt          (dfi_odt)
  );

  assign dfi_wrdata_mask = 40'd0;

  dmc_read_path u_read_path (
    .clk                 (ctl_clk_int),
    .rst_n               (ctl_rst_sync_n),
    .link_clear          (ctl_link_clear),
    .count_restart       (count_restart),
    .dfi_rddata          (dfi_rddata),
    .dfi_rddata_valid    (dfi_rddata_valid),
    .window_valid        (window_valid),
    .window_refresh      (window_refresh),
    .window_write        (window_write),
    .window_partial      (window_partial),
    .window_scrub        (window_scrub),
    .window_merge_index  (window_merge_index),
    .window_id           (window_id),
    .window_line         (window_line),
    .ret_write_en        (ret_write_en),
    .ret_write_addr      (ret_write_addr),
    .ret_write_data      (ret_write_data),
    .ret_head_gray       (ret_head_gray),
    .merge_valid         (merge_valid),
    .merge_index         (merge_index),
    .merge_data          (merge_data),
    .merge_uncorrectable (merge_uncorrectable),
    .merge_corrected     (merge_corrected),
    .error_line          (error_line),
    .error_source        (error_source),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  dmc_dfi_command u_dfi_command (
    .clk                   (ctl_clk_int),
    .rst_n                 (ctl_rst_sync_n),
    .config_valid          (config_valid),
    .config_start          (config_start),
    .config_ctrlupd_enable (config_ctrlupd_enable),
    .config_cl             (config_cl),
    .config_cwl            (config_cwl),
    .config_twr            (config_twr),
    .config_trfc           (config_trfc),
    .config_reset_wait     (config_reset_wait),
    .config_cke_wait       (config_cke_wait),
    .timing_cl             (timing_cl),
    .timing_trcd           (timing_trcd),
    .window_valid          (window_valid),
    .window_refresh        (window_refresh),
    .window_write          (window_write),
    .window_start          (window_start),
    .window_line           (window_line),
    .init_done             (init_done),
    .mode_cl               (mode_cl),
    .mode_cwl              (mode_cwl),
    .mode_write_recovery   (mode_write_recovery),
    .ctrlupd_busy          (ctrlupd_busy),
    .dfi_address           (dfi_address),
    .dfi_bank              (dfi_bank),
    .dfi_ras_n             (dfi_ras_n),
    .dfi_cas_n             (dfi_cas_n),
    .dfi_we_n              (dfi_we_n),
    .dfi_cs_n              (dfi_cs_n),
    .dfi_cke               (dfi_cke),
    .dfi_reset_n           (dfi_reset_n),
    .dfi_rddata_en         (dfi_rddata_en),
    .dfi_init_start        (dfi_init_start),
    .dfi_init_complete     (dfi_init_complete),
    .dfi_ctrlupd_req       (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack       (dfi_ctrlupd_ack)
  );

  // status snapshot for the registers
  // init_done_before_hold tells the fab side whether initialization had ended when the ctl side saw
  // the last fab reset, so that INIT_DONE is raised only for an initialization that ends after it.
  always_ff @(posedge ctl_clk_int or negedge ctl_rst_sync_n) begin
    if (!ctl_rst_sync_n) begin
      init_done_before_hold <= 1'b0;
    end else if (count_restart) begin
      init_done_before_hold <= init_done;
    end
  end

  assign status_ctl = {uncorrectable_count, corrected_count, 4'd0, error_source, error_line,
                       6'd0, scrub_line, 24'd0, init_done_before_hold, dfi_phyupd_ack, refresh_credit, init_done};

  // I/O pass-through
  dmc_io_pass u_io_pass (
    .clk          (io_clk_int),
    .rst_n        (io_rst_sync_n),
    .io_to_l2_in  (io_to_l2_in),
    .io_to_l2_out (io_to_l2_out),
    .l2_to_io_in  (l2_to_io_in),
    .l2_to_io_out (l2_to_io_out)
  );

  // scan chains are stitched at scan insertion, which drives these ports
  assign scan_out = 16'd0;

endmodule
