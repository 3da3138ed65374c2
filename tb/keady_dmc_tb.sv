`timescale 1ns/1ps

module keady_dmc_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TIMING0 = 12'h00C;
  localparam logic [11:0] TIMING1 = 12'h010;
  localparam logic [11:0] TIMING2 = 12'h014;
  localparam logic [11:0] INIT = 12'h018;
  localparam logic [11:0] SCRUB = 12'h01C;
  localparam logic [11:0] SCRUB_ADDR = 12'h020;
  localparam logic [11:0] ERR_COUNT = 12'h024;
  localparam logic [11:0] ERR_ADDR = 12'h028;
  localparam logic [11:0] INT_STATUS = 12'h02C;
  localparam logic [11:0] INT_ENABLE = 12'h030;

  localparam int POOL = 512;
  localparam realtime CTL_PERIOD = 7.5;
  localparam realtime FAB_PERIOD = 10.0;
  localparam int WATCHDOG_NS = 3_000_000;
  localparam int REGS_WATCHDOG_NS = 8_000_000;

  // a read cut off by a ctl reset may still be answered, but only within this many fab_clk cycles of the fourth edge
  localparam int CUT_OFF_CYCLES = 12;

  // per-read PHY latency in phases after dfi_rddata_en, which the read path must accept in any alignment
  localparam int MIN_READ_LATENCY = 4;
  localparam int MAX_READ_LATENCY = 16;

  // clock phases are offset so that edges of different clocks never meet
  logic ctl_clk_pin = 0;
  logic fab_clk_pin = 0;
  logic io_clk_pin = 0;
  logic scan_clk = 0;
  bit test_mode = 0;

  // the bench's own domains follow their pins, or scan_clk in test mode with the functional pins still
  logic ctl_clk = 0;
  logic fab_clk = 0;
  logic io_clk = 0;

  initial begin
    #0.3;
    while (!test_mode) begin
      #(CTL_PERIOD / 2);
      ctl_clk_pin = ~ctl_clk_pin;
      ctl_clk = ctl_clk_pin;
    end
  end

  initial begin
    #1.1;
    while (!test_mode) begin
      #(FAB_PERIOD / 2);
      fab_clk_pin = ~fab_clk_pin;
      fab_clk = fab_clk_pin;
    end
  end

  initial begin
    #2.7;
    while (!test_mode) begin
      #6.25;
      io_clk_pin = ~io_clk_pin;
      io_clk = io_clk_pin;
    end
  end

  initial begin
    #1.9;
    while (test_mode) begin
      #20.0;
      scan_clk = ~scan_clk;
      ctl_clk = scan_clk;
      fab_clk = scan_clk;
      io_clk = scan_clk;
    end
  end

  logic ctl_rst_n = 1;
  logic fab_rst_n = 1;
  logic io_rst_n = 1;

  logic [15:0] scan_out = '0;

  logic fab_req_valid = 0;
  logic fab_req_ready = '0;
  logic [31:0] fab_req_addr = 0;
  logic [7:0] fab_req_id = 0;
  logic [1:0] fab_req_class = 0;
  logic fab_req_write = 0;
  logic fab_wdata_valid = 0;
  logic fab_wdata_ready = '0;
  logic [63:0] fab_wdata_data = 0;
  logic [7:0] fab_wdata_strb = 0;
  logic fab_wdata_last = 0;
  logic fab_rdata_valid = '0;
  logic fab_rdata_ready = 1;
  logic [63:0] fab_rdata_data = '0;
  logic [7:0] fab_rdata_id = '0;
  logic fab_rdata_last = '0;
  logic fab_rdata_error = '0;
  logic fab_irq = '0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic ahb_hready = '0;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata = '0;
  logic ahb_hreadyout = '0;
  logic ahb_hresp = '0;

  logic [63:0] dfi_address = '0;
  logic [11:0] dfi_bank = '0;
  logic [3:0] dfi_ras_n = '0;
  logic [3:0] dfi_cas_n = '0;
  logic [3:0] dfi_we_n = '0;
  logic [3:0] dfi_cs_n = '0;
  logic [3:0] dfi_cke = '0;
  logic [3:0] dfi_odt = '0;
  logic [3:0] dfi_reset_n = '0;
  logic [3:0] dfi_wrdata_en = '0;
  logic [319:0] dfi_wrdata = '0;
  logic [39:0] dfi_wrdata_mask = '0;
  logic [3:0] dfi_rddata_en = '0;
  logic dfi_init_start = '0;
  logic dfi_ctrlupd_req = '0;
  logic dfi_phyupd_ack = '0;
  logic [319:0] dfi_rddata = '0;
  logic [3:0] dfi_rddata_valid = '0;
  logic dfi_init_complete = '0;
  logic dfi_ctrlupd_ack = '0;
  logic dfi_phyupd_req = '0;
  logic [1:0] dfi_phyupd_type = '0;

  logic [147:0] io_to_l2_in = 0;
  logic [147:0] io_to_l2_out = '0;
  logic [147:0] l2_to_io_in = 0;
  logic [147:0] l2_to_io_out = '0;

  assign ahb_hready = ahb_hreadyout;

  keady_dmc dut (
    .ctl_clk          (ctl_clk_pin),
    .fab_clk          (fab_clk_pin),
    .io_clk           (io_clk_pin),
    .scan_clk         (scan_clk),
    .ctl_rst_n        (ctl_rst_n),
    .fab_rst_n        (fab_rst_n),
    .io_rst_n         (io_rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_addr     (fab_req_addr),
    .fab_req_id       (fab_req_id),
    .fab_req_class    (fab_req_class),
    .fab_req_write    (fab_req_write),
    .fab_wdata_valid  (fab_wdata_valid),
    .fab_wdata_ready  (fab_wdata_ready),
    .fab_wdata_data   (fab_wdata_data),
    .fab_wdata_strb   (fab_wdata_strb),
    .fab_wdata_last   (fab_wdata_last),
    .fab_rdata_valid  (fab_rdata_valid),
    .fab_rdata_ready  (fab_rdata_ready),
    .fab_rdata_data   (fab_rdata_data),
    .fab_rdata_id     (fab_rdata_id),
    .fab_rdata_last   (fab_rdata_last),
    .fab_rdata_error  (fab_rdata_error),
    .fab_irq          (fab_irq),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .dfi_address      (dfi_address),
    .dfi_bank         (dfi_bank),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_cke          (dfi_cke),
    .dfi_odt          (dfi_odt),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_init_start   (dfi_init_start),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_init_complete(dfi_init_complete),
    .dfi_ctrlupd_ack  (dfi_ctrlupd_ack),
    .dfi_phyupd_req   (dfi_phyupd_req),
    .dfi_phyupd_type  (dfi_phyupd_type),
    .io_to_l2_in      (io_to_l2_in),
    .io_to_l2_out     (io_to_l2_out),
    .l2_to_io_in      (l2_to_io_in),
    .l2_to_io_out     (l2_to_io_out)
  );

  logic write_seen = '0;
  logic [25:0] write_line = '0;
  logic [319:0] write_data = '0;
  logic [319:0] write_prior = '0;
  logic read_seen = '0;
  logic [25:0] read_line = '0;
  logic [3:0] read_phase_valid = '0;
  logic activate_seen = '0;
  logic [18:0] activate_row_bank = '0;
  logic refresh_seen = '0;
  logic initialized = '0;
  int phy_errors = 0;

  ddr3_phy_model phy (
    .ctl_clk          (ctl_clk),
    .ctl_rst_n        (ctl_rst_n),
    .dfi_address      (dfi_address),
    .dfi_bank         (dfi_bank),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_cke          (dfi_cke),
    .dfi_odt          (dfi_odt),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_init_start   (dfi_init_start),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_init_complete(dfi_init_complete),
    .dfi_ctrlupd_ack  (dfi_ctrlupd_ack),
    .dfi_phyupd_req   (dfi_phyupd_req),
    .dfi_phyupd_type  (dfi_phyupd_type),
    .write_seen       (write_seen),
    .write_line       (write_line),
    .write_data       (write_data),
    .write_prior      (write_prior),
    .read_seen        (read_seen),
    .read_line        (read_line),
    .read_phase_valid (read_phase_valid),
    .activate_seen    (activate_seen),
    .activate_row_bank(activate_row_bank),
    .refresh_seen     (refresh_seen),
    .initialized      (initialized),
    .error_count      (phy_errors)
  );

  ref_model reference ();

  // bench state

  typedef struct {
    logic [31:0]  address;
    logic [7:0]   id;
    logic [1:0]   class_number;
    bit           write;
    logic [255:0] data;
    logic [31:0]  strobe;
    int           serial;
  } request_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
    bit          last;
    bit          final_beat;
    int          serial;
  } beat_t;

  string test_name;
  int seed = 0;
  int errors = 0;
  int errors_shown = 0;

  request_t request_queue [$];
  request_t offered;
  bit offering = 0;
  int next_serial = 0;
  int accepted_serial = 0;
  beat_t beat_queue [$];
  beat_t beat_offered;
  bit beat_offering = 0;
  int writes_waiting [$];
  int class_sequence [4] = '{default: 0};

  logic [31:0] init_waits = 32'h0001_0001;
  bit misplaced_last = 0;
  bit scrub_watch = 0;
  logic [25:0] scrub_next_line = '0;
  int scrub_reads = 0;
  longint scrub_first_cycle = 0;
  longint scrub_last_cycle = 0;
  bit request_gaps = 0;
  bit data_gaps = 0;
  bit read_backpressure = 0;

  longint ctl_cycle = 0;
  longint fab_cycle = 0;

  int ctl_reset_edges = 0;
  longint cut_off_deadline = 0;
  longint ctl_reset_fall_cycle = 0;
  int cut_off_answers = 0;
  int fab_reset_ctl_edges = 0;
  longint fab_reset_first_ctl_edge = 0;
  longint activate_edge [8] = '{default: 0};
  bit fab_reset_guard = 0;
  longint accept_deadline = 0;
  int return_beat_number = 0;
  bit hold_check = 0;
  logic [63:0] held_data = '0;
  logic [7:0] held_id = '0;
  logic held_last = '0;
  logic held_error = '0;

  logic [25:0] pool [POOL];
  longint cas_count = 0;
  longint refresh_count = 0;
  bit read_seen_before = 0;
  int consecutive_reads = 0;
  bit ahb_busy = 0;
  logic [31:0] registers [16] = '{default: '0};

  int probe_stage = 5;
  bit probe_write = 0;
  int probe_serial = 0;
  logic [25:0] probe_line = '0;
  longint probe_publish_fab = 0;
  longint probe_head_ctl = 0;
  realtime probe_capture_time = 0;
  logic [3:0] probe_capture_phases = '0;
  longint last_refresh_cycle = -1000;
  int worst_head_to_command = -100;
  int worst_rddata_to_return = -100;

  function automatic void fail(string message);
    errors++;
    if (errors_shown < 40) begin
      errors_shown++;
      $display("ERROR %0.1f ns bench: %s", $realtime, message);
    end
  endfunction

  function automatic logic [25:0] line_of(logic [31:0] address);
    return address[30:5];
  endfunction

  function automatic logic [31:0] address_of(logic [25:0] line);
    return {1'($urandom_range(0, 1)), line, 5'($urandom_range(0, 31))};
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  // fabric request and write data channels

  always @(posedge fab_clk) begin
    fab_cycle++;

    if (!ctl_rst_n)
      ctl_reset_edges++;
    else
      ctl_reset_edges = 0;
    if (ctl_reset_edges == 1)
      ctl_reset_fall_cycle = fab_cycle;

    if (cut_off_deadline > 0 && fab_cycle >= cut_off_deadline) begin
      reference.close_cut_off_reads();
      cut_off_deadline = 0;
    end

    // A flop that powers up with its synchronized reset already low sees no reset edge in simulation and
    // is cleared only on the first clock edge, so the outputs are judged from the second edge on.
    if (!fab_rst_n) begin
      if (fab_cycle > 1 && (fab_req_ready || fab_wdata_ready))
        fail("fabric port ready while fab_rst_n is 0");
      if (fab_cycle > 1 && fab_rdata_valid)
        fail("fab_rdata_valid while fab_rst_n is 0");
      if (offering || beat_offering || request_queue.size() > 0 || beat_queue.size() > 0 ||
          reference.outstanding_reads() > 0 || reference.outstanding_writes() > 0) begin
        request_queue.delete();
        beat_queue.delete();
        writes_waiting.delete();
        reference.strand_writes();
        reference.forget_reads();
      end
      if (ctl_reset_edges == 4)
        reference.clear_memory();
      offering = 0;
      beat_offering = 0;
      fab_req_valid <= 0;
      fab_wdata_valid <= 0;
    end
    else begin
      if (ctl_reset_edges >= 4 && (fab_req_ready || fab_wdata_ready))
        fail($sformatf("fabric port ready on fab_clk edge %0d after ctl_rst_n fell", ctl_reset_edges));

      if (fab_req_valid && fab_req_ready && offering) begin
        accepted_serial = offered.serial;
        if (offered.write) begin
          reference.write_accepted(line_of(offered.address), offered.class_number, offered.data, offered.strobe);
          writes_waiting.push_back(offered.serial);
        end
        else
          reference.read_accepted(line_of(offered.address), offered.class_number, offered.id);
        if (probe_stage == 0 && offered.serial == probe_serial && !offered.write) begin
          probe_publish_fab = fab_cycle + 1;
          probe_stage = 1;
        end
        offering = 0;
        accept_deadline = 0;
        fab_reset_guard = 0;
      end

      if (fab_wdata_valid && fab_wdata_ready && beat_offering) begin
        if (beat_offered.serial > accepted_serial)
          fail("write data beat accepted before its request");
        if (beat_offered.final_beat) begin
          if (writes_waiting.size() > 0)
            void'(writes_waiting.pop_front());
          if (probe_stage == 0 && beat_offered.serial == probe_serial) begin
            probe_publish_fab = fab_cycle + 1;
            probe_stage = 1;
          end
        end
        beat_offering = 0;
      end
      else if (fab_wdata_ready && writes_waiting.size() == 0 && ctl_reset_edges == 0)
        fail("fab_wdata_ready with no accepted write waiting for data");
      if (writes_waiting.size() > 4)
        fail($sformatf("%0d accepted writes wait for data, at most 4 allowed", writes_waiting.size()));

      // requests accepted before the fourth edge after ctl_rst_n fell are discarded with their data
      if (ctl_reset_edges == 4) begin
        while (beat_queue.size() > 0 && beat_queue[0].serial <= accepted_serial)
          void'(beat_queue.pop_front());
        if (beat_offering && beat_offered.serial <= accepted_serial)
          beat_offering = 0;
        writes_waiting.delete();
        request_queue.delete();
        reference.clear_memory();
        reference.drop_writes();
        reference.cut_off_all_reads();
        cut_off_deadline = fab_cycle + CUT_OFF_CYCLES;
        if (offering)
          reference.claim(line_of(offered.address), offered.class_number);
      end

      if (accept_deadline > 0 && fab_cycle > accept_deadline && offering) begin
        fail("request not accepted within 8 fab_clk cycles after the reset ended");
        accept_deadline = 0;
      end

      if (!offering && request_queue.size() > 0 && !(request_gaps && $urandom_range(0, 3) == 0)) begin
        offered = request_queue.pop_front();
        offering = 1;
        if (offered.write) begin
          for (int k = 0; k < 4; k++) begin
            beat_t beat;
            beat.data = offered.data[64 * k +: 64];
            beat.strobe = offered.strobe[8 * k +: 8];
            beat.final_beat = k == 3;
            beat.last = misplaced_last && $urandom_range(0, 7) == 0 ? k != 3 : k == 3;
            beat.serial = offered.serial;
            beat_queue.push_back(beat);
          end
        end
      end
      if (!beat_offering && beat_queue.size() > 0 && !(data_gaps && $urandom_range(0, 3) == 0)) begin
        beat_offered = beat_queue.pop_front();
        beat_offering = 1;
      end

      fab_req_valid <= offering;
      fab_req_addr <= offered.address;
      fab_req_id <= offered.id;
      fab_req_class <= offered.class_number;
      fab_req_write <= offered.write;
      fab_wdata_valid <= beat_offering;
      fab_wdata_data <= beat_offered.data;
      fab_wdata_strb <= beat_offered.strobe;
      fab_wdata_last <= beat_offered.last;
    end
  end

  // read data channel

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if (hold_check && (!fab_rdata_valid || fab_rdata_data != held_data || fab_rdata_id != held_id ||
                         fab_rdata_last != held_last || fab_rdata_error != held_error))
        fail("fab_rdata changed before it was taken");
      if (return_beat_number != 0 && !fab_rdata_valid)
        fail("gap between beats of one read line");
      hold_check = 0;
      if (fab_rdata_valid) begin
        if (probe_stage == 4 && return_beat_number == 0)
          finish_return_probe();
        if (fab_rdata_ready) begin
          reference.return_beat(fab_rdata_id, return_beat_number, fab_rdata_data, fab_rdata_last, fab_rdata_error);
          return_beat_number = return_beat_number == 3 ? 0 : return_beat_number + 1;
          if (reference.cut_off_answers != cut_off_answers) begin
            cut_off_answers = reference.cut_off_answers;
            $display("read cut off by the ctl reset answered, last beat on fab_clk edge %0d after the fall",
                     fab_cycle - ctl_reset_fall_cycle + 1);
          end
        end
        else begin
          hold_check = 1;
          held_data = fab_rdata_data;
          held_id = fab_rdata_id;
          held_last = fab_rdata_last;
          held_error = fab_rdata_error;
        end
      end
      fab_rdata_ready <= read_backpressure ? 1'($urandom_range(0, 2) != 0) : 1'b1;
    end
    else begin
      return_beat_number = 0;
      hold_check = 0;
    end
  end

  // DRAM side events

  always @(posedge ctl_clk) begin
    ctl_cycle++;
    if (!test_mode && scan_out != 0)
      fail("scan_out not 0 in functional mode");

    if (!fab_rst_n) begin
      if (fab_reset_ctl_edges == 0)
        fab_reset_first_ctl_edge = ctl_cycle;
      fab_reset_ctl_edges++;
    end
    else
      fab_reset_ctl_edges = 0;
    if (activate_seen)
      activate_edge[activate_row_bank[2:0]] = ctl_cycle - 2;
    if (write_seen) begin
      reference.dram_write(write_line, write_data, write_prior,
                           activate_edge[write_line[2:0]] < fab_reset_first_ctl_edge + 5);
      cas_count++;
    end
    if (read_seen && read_seen_before)
      consecutive_reads++;
    read_seen_before = read_seen;
    if (read_seen) begin
      cas_count++;
      if (scrub_watch) begin
        if (read_line != scrub_next_line)
          fail($sformatf("scrub read of line 0x%07h, expected line 0x%07h next", read_line, scrub_next_line));
        scrub_next_line = read_line + 26'd1;
        if (scrub_reads == 0)
          scrub_first_cycle = ctl_cycle;
        scrub_last_cycle = ctl_cycle;
        scrub_reads++;
      end
    end
    if (refresh_seen) begin
      refresh_count++;
      last_refresh_cycle = ctl_cycle;
    end

    // a window chosen before the third edge may still show its ACT three cycles later
    if (activate_seen && fab_reset_guard && ctl_cycle - 2 >= fab_reset_first_ctl_edge + 5)
      fail($sformatf("ACT driven %0d ctl_clk edges after fab_rst_n fell, before any new request",
                     ctl_cycle - 2 - fab_reset_first_ctl_edge + 1));

    command_probe();
  end

  // latency probes, from port timing

  task automatic command_probe();
    if (probe_stage == 1 && fab_cycle >= probe_publish_fab) begin
      probe_head_ctl = ctl_cycle + 6;
      probe_stage = 2;
    end
    else if (probe_stage == 2 && activate_seen && activate_row_bank == {probe_line[25:10], probe_line[2:0]}) begin
      int cycles;
      cycles = int'(ctl_cycle - 2 - probe_head_ctl);
      // a REF up to tRFC before the head entry is contention, not latency
      if (last_refresh_cycle - 2 + (phy.refresh_time() + 3) / 4 >= probe_head_ctl - 6)
        $display("latency sample skipped, a REF came first");
      else begin
        $display("head to command %0d cycles (%s)", cycles, probe_write ? "write" : "read");
        if (cycles > worst_head_to_command)
          worst_head_to_command = cycles;
      end
      probe_stage = probe_write ? 5 : 3;
    end
    else if (probe_stage == 3 && dfi_rddata_valid != 0) begin
      probe_capture_time = $realtime;
      probe_capture_phases = dfi_rddata_valid;
      probe_stage = 4;
    end
  endtask

  // The read figure counts ctl_clk edges from the capture of the first valid read phase to the return SRAM write W,
  // which is placed from the ports by the crossing depths of the interface's latency section.
  task automatic finish_return_probe();
    realtime sync_time;
    int first_edge;
    int last_edge;

    // fab_rdata_valid is first seen on edge S + 7, and W + 2 is the last ctl_clk edge ahead of S
    sync_time = $realtime - 7 * FAB_PERIOD;
    last_edge = int'($floor((sync_time - probe_capture_time) / CTL_PERIOD));
    first_edge = int'($floor((sync_time - FAB_PERIOD - probe_capture_time) / CTL_PERIOD)) + 1;

    // with two ctl_clk edges after S - 1, either can be W + 2, so the sample is left out
    if (first_edge != last_edge)
      $display("rddata to return sample skipped, two ctl_clk edges between S - 1 and S");
    else begin
      $display("rddata to return %0d cycles (first phases %b)", last_edge - 2, probe_capture_phases);
      if (last_edge - 2 > worst_rddata_to_return)
        worst_rddata_to_return = last_edge - 2;
    end
    probe_stage = 5;
  endtask

  // read lines decoded from the DFI data

  localparam int CLEAN = 0;
  localparam int CORRECTABLE = 1;
  localparam int UNCORRECTABLE = 2;

  typedef struct {
    realtime     command_time;
    realtime     data_time;
    logic [25:0] line;
    int          outcome;
  } decoded_t;

  bit decode_watch = 0;
  decoded_t read_commands [$];
  decoded_t decoded_lines [$];
  logic [25:0] last_read_line = '0;
  int burst_phases = 0;
  int burst_outcome = CLEAN;

  function automatic int beat_outcome(logic [39:0] beat);
    logic [7:0] syndrome;
    syndrome = beat[39:32] ^ reference.check_bits(beat[31:0]);
    if (syndrome == 0)
      return CLEAN;
    if ($countones(syndrome) == 1)
      return CORRECTABLE;
    for (int i = 0; i < 32; i++)
      if (reference.column(i) == syndrome)
        return CORRECTABLE;
    return UNCORRECTABLE;
  endfunction

  // the PHY flags a RD one edge after it samples the command
  always @(posedge ctl_clk) begin
    if (decode_watch) begin
      if (read_seen) begin
        decoded_t command;
        command.command_time = $realtime - CTL_PERIOD;
        command.line = read_line;
        read_commands.push_back(command);
        last_read_line = read_line;
      end
      for (int p = 0; p < 4; p++) begin
        if (dfi_rddata_valid[p]) begin
          for (int half = 0; half < 2; half++)
            if (beat_outcome(dfi_rddata[80 * p + 40 * half +: 40]) > burst_outcome)
              burst_outcome = beat_outcome(dfi_rddata[80 * p + 40 * half +: 40]);
          burst_phases++;
          if (burst_phases == 4) begin
            decoded_t decoded;
            if (read_commands.size() == 0)
              fail("DFI read data with no RD command ahead of it");
            else begin
              decoded = read_commands.pop_front();
              decoded.data_time = $realtime;
              decoded.outcome = burst_outcome;
              decoded_lines.push_back(decoded);
            end
            burst_phases = 0;
            burst_outcome = CLEAN;
          end
        end
      end
    end
  end

  // io pass-through

  logic [147:0] io_to_l2_history [2] = '{default: '0};
  logic [147:0] l2_to_io_history [2] = '{default: '0};
  int io_settle = 0;

  function automatic logic [147:0] random_bus();
    return {20'($urandom), $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge io_clk) begin
    if (!io_rst_n) begin
      if (io_to_l2_out != 0 || l2_to_io_out != 0)
        fail("pass-through output not 0 during io_rst_n");
      io_settle = 0;
    end
    else begin
      if (io_settle >= 4) begin
        if (io_to_l2_out != io_to_l2_history[1])
          fail("io_to_l2_out is not io_to_l2_in one io_clk cycle later");
        if (l2_to_io_out != l2_to_io_history[1])
          fail("l2_to_io_out is not l2_to_io_in one io_clk cycle later");
      end
      else begin
        if (io_to_l2_out != 0 && io_to_l2_out != io_to_l2_history[1])
          fail("io_to_l2_out after io_rst_n is neither 0 nor the input");
        if (l2_to_io_out != 0 && l2_to_io_out != l2_to_io_history[1])
          fail("l2_to_io_out after io_rst_n is neither 0 nor the input");
        io_settle++;
      end
    end
    io_to_l2_history[1] = io_to_l2_history[0];
    l2_to_io_history[1] = l2_to_io_history[0];
    io_to_l2_history[0] = random_bus();
    l2_to_io_history[0] = random_bus();
    io_to_l2_in <= io_to_l2_history[0];
    l2_to_io_in <= l2_to_io_history[0];
  end

  // AHB-Lite master

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output bit error);
    int waits;
    bit first_error;
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1;
    // drive 1 ns after the edge, since blocking writes at the edge would race the slave
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge fab_clk);
    while (!ahb_hready)
      @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    first_error = 0;
    @(posedge fab_clk);
    while (!ahb_hreadyout) begin
      if (waits == 0)
        first_error = ahb_hresp;
      waits++;
      if (waits > 20) begin
        fail($sformatf("AHB transfer to 0x%03h never ended", address));
        break;
      end
      @(posedge fab_clk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (error && !(waits == 1 && first_error))
      fail($sformatf("AHB ERROR response to 0x%03h is not two cycles with hresp 1 (%0d waits)", address, waits));
    if (!error && waits != 0)
      fail($sformatf("AHB transfer to 0x%03h took %0d wait states", address, waits));
    ahb_busy = 0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 3'd2, 0, data, error);
    if (error)
      fail($sformatf("read of register 0x%03h got ERROR", address));
  endtask

  function automatic void mirror(logic [11:0] address, logic [31:0] data);
    phy.set_register(address, data);
    if (address == CTRL)
      reference.scrub_enabled = data[1];
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    ahb_transfer(1, address, 3'd2, data, ignored, error);
    if (error)
      fail($sformatf("write of register 0x%03h got ERROR", address));
    registers[address[5:2]] = data;
    mirror(address, data);
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    repeat (20) @(posedge fab_clk);
    register_read(STATUS, status);
    while (status[1]) begin
      repeat (8) @(posedge fab_clk);
      register_read(STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.CONFIG_BUSY stays 1");
        break;
      end
    end
    repeat (40) @(posedge fab_clk);
  endtask

  // set the run's registers and start the controller
  task automatic start_controller(logic [31:0] timing0, logic [31:0] timing1, logic [31:0] timing2,
                                  logic [31:0] scrub, logic [31:0] control);
    register_write(INIT, init_waits);
    register_write(TIMING0, timing0);
    register_write(TIMING1, timing1);
    register_write(TIMING2, timing2);
    register_write(SCRUB, scrub);
    register_write(INT_ENABLE, 32'h7);
    register_write(CTRL, control | 32'h1);
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    longint limit;
    limit = ctl_cycle + 6000;
    while (!initialized) begin
      @(posedge ctl_clk);
      if (ctl_cycle > limit) begin
        fail("DRAM initialization did not end");
        return;
      end
    end
    repeat (40) @(posedge fab_clk);
    register_read(STATUS, status);
    if (!status[0])
      fail("STATUS.INIT_DONE is 0 after initialization");
  endtask

  // traffic

  function automatic request_t make_request(logic [25:0] line, int class_number, bit write, logic [255:0] data, logic [31:0] strobe);
    request_t request;
    request.address = address_of(line);
    request.class_number = 2'(class_number);
    request.write = write;
    request.data = data;
    request.strobe = strobe;
    request.serial = ++next_serial;
    request.id = write ? 8'($urandom) : {2'(class_number), 6'(class_sequence[class_number])};
    if (!write)
      class_sequence[class_number]++;
    return request;
  endfunction

  task automatic issue(logic [25:0] line, int class_number, bit write, logic [255:0] data, logic [31:0] strobe);
    request_t request;
    while (request_queue.size() >= 4)
      @(posedge fab_clk);
    request = make_request(line, class_number, write, data, strobe);
    reference.claim(line, class_number);
    request_queue.push_back(request);
  endtask

  task automatic read_line_of(logic [25:0] line, int class_number);
    issue(line, class_number, 0, '0, '0);
  endtask

  task automatic write_line_of(logic [25:0] line, int class_number, logic [255:0] data, logic [31:0] strobe);
    issue(line, class_number, 1, data, strobe);
  endtask

  function automatic logic [31:0] random_strobe();
    case ($urandom_range(0, 5))
      0: return 32'h0;
      1: return 32'h0000_00ff << (8 * $urandom_range(0, 3));
      2: return 32'h000f_000f << (4 * $urandom_range(0, 3));
      3: return ~(32'h1 << $urandom_range(0, 31));
      default: return $urandom;
    endcase
  endfunction

  task automatic random_traffic(int count, int write_percent, int partial_percent, int classes);
    for (int i = 0; i < count; i++) begin
      int class_number;
      logic [25:0] line;
      bit write;
      class_number = $urandom_range(0, classes - 1);
      line = pool[$urandom_range(0, POOL - 1)];
      for (int tries = 1; !reference.usable(line, class_number); tries++) begin
        if (tries % 64 == 0)
          @(posedge fab_clk);
        line = pool[$urandom_range(0, POOL - 1)];
      end
      write = $urandom_range(0, 99) < write_percent;
      if (write && $urandom_range(0, 99) < partial_percent)
        write_line_of(line, class_number, random_line(), random_strobe());
      else if (write)
        write_line_of(line, class_number, random_line(), 32'hffff_ffff);
      else
        read_line_of(line, class_number);
    end
  endtask

  task automatic wait_drained(int limit_cycles);
    longint limit;
    limit = fab_cycle + limit_cycles;
    while (request_queue.size() > 0 || offering || beat_queue.size() > 0 || beat_offering ||
           reference.outstanding_reads() > 0 || reference.outstanding_writes() > 0) begin
      @(posedge fab_clk);
      if (fab_cycle > limit) begin
        fail($sformatf("traffic not drained: %0d reads and %0d writes outstanding, %0d requests waiting",
                       reference.outstanding_reads(), reference.outstanding_writes(), request_queue.size()));
        return;
      end
    end
    repeat (20) @(posedge ctl_clk);
  endtask

  task automatic inject_error(logic [25:0] line, int beat, logic [39:0] flip);
    phy.inject(line, beat, flip);
    reference.inject(line, beat, $countones(flip));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic wait_error_snapshot();
    repeat (60) @(posedge fab_clk);
  endtask

  task automatic phy_updates(int count, int spacing_cycles, int longest_hold = 30);
    for (int i = 0; i < count; i++) begin
      repeat (spacing_cycles + $urandom_range(0, spacing_cycles)) @(posedge ctl_clk);
      phy.request_update($urandom_range(2, longest_hold));
    end
  endtask

  // runs

  localparam logic [31:0] TIMING0_RESET = 32'h8414_7767;
  localparam logic [31:0] TIMING1_RESET = 32'h000B_1444;
  localparam logic [31:0] TIMING2_RESET = 32'h1040_008B;
  localparam logic [31:0] INIT_RESET = 32'h0105_0069;
  localparam logic [31:0] SCRUB_RESET = 32'h0000_1000;

  bit traffic_stop = 0;
  bit traffic_running = 0;

  function automatic int default_read_latency(string name);
    case (name)
      "latency", "streams", "ecc": return 11;
      "scrub": return 7;
      "regs": return 5;
      "resets_ctl": return 9;
      "resets_fab": return 16;
      "resets_all": return 6;
      default: return 4;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "streams": test_streams();
      "partial": test_partial();
      "scrub": test_scrub();
      "ecc": test_ecc();
      "refresh": test_refresh();
      "regs": test_regs();
      "resets_ctl": begin
        test_resets_ctl();
        test_start_reset();
      end
      "resets_fab": test_resets_fab();
      "resets_all": test_resets_all();
      "testmode": test_testmode();
      "start_reset": test_start_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic background_traffic(int write_percent, int partial_percent);
    traffic_stop = 0;
    traffic_running = 1;
    while (!traffic_stop)
      random_traffic(1, write_percent, partial_percent, 4);
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(posedge fab_clk);
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_lines;
    real cycles_per_line;
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    fork
      random_traffic(4000, 50, 0, 4);
      begin
        while (cas_count < 200)
          @(posedge ctl_clk);
        start_cycle = ctl_cycle;
        start_lines = cas_count;
        while (cas_count < start_lines + 3000)
          @(posedge ctl_clk);
        cycles_per_line = real'(ctl_cycle - start_cycle) / real'(cas_count - start_lines);
        $display("FIGURE ctl_cycles_per_line %0.3f", cycles_per_line);
      end
    join
    wait_drained(20000);
  endtask

  task automatic probe(logic [25:0] line, int class_number, bit write);
    probe_line = line;
    probe_write = write;
    probe_serial = next_serial + 1;
    probe_stage = 0;
    if (write)
      write_line_of(line, class_number, random_line(), 32'hffff_ffff);
    else
      read_line_of(line, class_number);
    wait_drained(2000);
    if (probe_stage != 5)
      fail($sformatf("latency probe stopped at stage %0d", probe_stage));
    probe_stage = 5;
    repeat (30) @(posedge ctl_clk);
  endtask

  task automatic test_latency();
    start_controller(TIMING0_RESET, TIMING1_RESET, {2'b00, 14'd16000, 7'd0, 9'd139}, SCRUB_RESET, 0);
    wait_initialized();
    repeat (200) @(posedge ctl_clk);
    // fab_clk and ctl_clk phases repeat every 30 ns, so each probe kind is tried at all three, and tphy_rdlat
    // steps by one phase every 12 probes so that read bursts start in each phase of a cycle
    for (int i = 0; i < 48; i++) begin
      phy.read_latency = 11 + i / 12;
      repeat (i % 3) @(posedge fab_clk);
      probe(pool[i % 16], (i / 3) % 4, (i / 6) % 2 == 0);
    end
    $display("FIGURE head_to_command_cycles %0d", worst_head_to_command);
    $display("FIGURE rddata_to_return_cycles %0d", worst_rddata_to_return);
    if (worst_head_to_command < 0 || worst_rddata_to_return < 0)
      fail("no latency sample taken");
  endtask

  task automatic stream(logic [25:0] first_line, int class_number, bit write);
    longint start_cycle;
    longint start_lines;
    longint first_cas;
    start_lines = cas_count;
    start_cycle = ctl_cycle;
    for (int i = 0; i < 16; i++) begin
      if (write)
        write_line_of(first_line + 26'(i), class_number, random_line(), 32'hffff_ffff);
      else
        read_line_of(first_line + 26'(i), class_number);
    end
    fork
      if (!write)
        back_to_back_reads();
      begin
        while (cas_count == start_lines)
          @(posedge ctl_clk);
        first_cas = ctl_cycle;
        while (cas_count < start_lines + 16)
          @(posedge ctl_clk);
        $display("16 %s in a row: %0d ctl_clk cycles from the first to the last CAS", write ? "writes" : "reads", ctl_cycle - first_cas);
      end
    join
    wait_drained(4000);
  endtask

  // both decoded-line slots are free at the start of a read stream, so its first two windows run back to back
  task automatic back_to_back_reads();
    longint first_read;
    longint refreshes;
    @(posedge ctl_clk);
    while (!read_seen)
      @(posedge ctl_clk);
    first_read = phy.last_read;
    refreshes = refresh_count;
    @(posedge ctl_clk);
    while (!read_seen)
      @(posedge ctl_clk);
    if (refresh_count == refreshes && phy.last_read - first_read != longint'(registers[TIMING1[5:2]][20:16]))
      fail($sformatf("second read of a stream %0d tCK after the first, expected WINDOW (%0d) with nothing in between",
                     phy.last_read - first_read, registers[TIMING1[5:2]][20:16]));
  endtask

  task automatic test_streams();
    logic [25:0] base;
    base = {16'd300, 7'd5, 3'd0};

    // requests that arrive before initialization wait for it
    for (int i = 0; i < 8; i++) begin
      write_line_of(base + 26'(64 + i), i % 4, random_line(), 32'hffff_ffff);
      read_line_of(base + 26'(64 + i), i % 4);
    end
    repeat (100) @(posedge fab_clk);
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    wait_drained(4000);

    stream(base, 1, 1);
    stream(base, 0, 0);
    stream(base + 26'd16, 2, 1);
    stream(base + 26'd16, 2, 0);
    stream(base, 3, 0);
    for (int i = 0; i < 16; i++)
      write_line_of(base + 26'(32 + i), i % 4, random_line(), 32'hffff_ffff);
    for (int i = 0; i < 16; i++)
      read_line_of(base + 26'(32 + i), i % 4);
    wait_drained(4000);

    // tWTR long enough to hold back a read that follows a write at once
    phy.begin_change();
    register_write(TIMING1, 32'h000B_144F);
    wait_config();
    phy.end_change();
    for (int i = 0; i < 8; i++) begin
      write_line_of(base + 26'(96 + 2 * i), i % 4, random_line(), 32'hffff_ffff);
      read_line_of(base + 26'(97 + 2 * i), i % 4);
      wait_drained(4000);
    end
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        write_line_of(base + 26'(112 + i), 2, random_line(), 32'hffff_ffff);
      else
        read_line_of(base + 26'(111 + i), 2);
    end
    wait_drained(4000);
    changing_read_latency();
    reads_under_long_rrd();
    trcd_changes();
  endtask

  // read latency from one burst to the next
  task automatic changing_read_latency();
    logic [25:0] base;
    int shared;
    base = {16'd320, 7'd0, 3'd0};
    for (int i = 0; i < 40; i++)
      write_line_of(base + 26'(i), i % 4, random_line(), 32'hffff_ffff);
    wait_drained(8000);

    // 16 and 10 phases in turn, so that a burst follows the one before it after a single free phase
    shared = phy.shared_cycle_bursts;
    phy.alternate_read_latency(MAX_READ_LATENCY, MAX_READ_LATENCY - 6);
    for (int i = 0; i < 40; i++)
      read_line_of(base + 26'(i), i % 4);
    wait_drained(8000);
    if (phy.shared_cycle_bursts == shared)
      fail("no read burst started in the ctl_clk cycle of the last phase of the burst before it");
    $display("%0d read bursts started in the cycle that ended the burst before them", phy.shared_cycle_bursts - shared);

    // random latencies: read streams, read-modify-writes among reads, and mixed traffic
    phy.random_read_latency(MIN_READ_LATENCY, MAX_READ_LATENCY);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 40; i++)
        read_line_of(base + 26'((i + 7 * round) % 40), (i + round) % 4);
      wait_drained(8000);
      for (int i = 0; i < 40; i++) begin
        if (i % 3 == round % 3)
          write_line_of(base + 26'(i), i % 4, random_line(), random_strobe() & 32'hfff7_ffff);
        else
          read_line_of(base + 26'(i), i % 4);
      end
      wait_drained(8000);
    end
    random_traffic(800, 50, 50, 4);
    wait_drained(20000);
    for (int i = 0; i < 40; i++)
      read_line_of(base + 26'(i), i % 4);
    wait_drained(8000);

    // and a fixed latency again
    phy.fixed_read_latency(phy.read_latency);
    random_traffic(400, 50, 30, 4);
    wait_drained(20000);
  endtask

  // TRRD 7 above a WINDOW of 4, with TRCD 3, so that tRRD alone spaces two reads that the tWTR of a write
  // releases together. A PHY update holds the windows while the heads fill. One to three writes of classes 0 and 1
  // then run 7 tCK apart, and the reads of classes 2 and 3 follow them, the first starting in phase 3, 2 or 1.
  task automatic reads_under_long_rrd();
    logic [25:0] base;
    base = {16'd340, 7'd0, 3'd0};
    phy.begin_change();
    register_write(TIMING0, {TIMING0_RESET[31:12], 4'd3, TIMING0_RESET[7:0]});
    register_write(TIMING1, {11'd0, 5'd4, 2'd0, 6'd20, 4'd7, 4'd4});
    wait_config();
    phy.end_change();
    phy.rrd_margin = 1000;

    for (int round = 0; round < 9; round++) begin
      fork
        phy.request_update(100);
        begin
          @(posedge ctl_clk);
          while (!dfi_phyupd_ack)
            @(posedge ctl_clk);
          for (int k = 0; k <= round % 3; k++)
            write_line_of(base + 26'(8 * round + k), k % 2, random_line(), 32'hffff_ffff);
          read_line_of(base + 26'(8 * round + 5), 2);
          read_line_of(base + 26'(8 * round + 6), 3);
        end
      join
      wait_drained(4000);
    end

    random_traffic(300, 40, 10, 4);
    wait_drained(20000);
    $display("ACT to ACT: %0d tCK more than TRRD at the closest", phy.rrd_margin);
    if (phy.rrd_margin != 0)
      fail($sformatf("no two ACTs came exactly TRRD apart with TRRD above WINDOW (closest %0d tCK more)", phy.rrd_margin));
  endtask

  // TRCD changes with requests on their way to the scheduler

  localparam int READS_FIRST = 0;
  localparam int WRITES_FIRST = 1;
  localparam int STAGED_WRITE = 2;
  localparam logic [25:0] CHANGE_LINES [3] = '{26'h006_B000, 26'h005_F000, 26'h004_E000};
  localparam string CHANGE_TRAFFIC [3] = '{"reads first", "writes first", "staged write"};

  logic [7:0] change_latencies = TIMING0_RESET[7:0];

  function automatic logic [31:0] timing0_with_trcd(int trcd);
    return {TIMING0_RESET[31:12], 4'(trcd), change_latencies};
  endfunction

  task automatic set_trcd(int trcd);
    phy.begin_change();
    register_write(TIMING0, timing0_with_trcd(trcd));
    wait_config();
    phy.end_change();
  endtask

  task automatic wait_copied();
    logic [31:0] status;
    register_read(STATUS, status);
    while (status[1]) begin
      repeat (4) @(posedge fab_clk);
      register_read(STATUS, status);
    end
  endtask

  // queued at once, so the port takes one request an edge while it is ready
  task automatic offer(logic [25:0] line, int class_number, bit write, int id = -1);
    request_t request;
    request = make_request(line, class_number, write, random_line(), write ? 32'hffff_ffff : 32'h0);
    if (id >= 0)
      request.id = 8'(id);
    reference.claim(line, class_number);
    request_queue.push_back(request);
  endtask

  task automatic change_traffic(int pattern, bit given_ids);
    logic [25:0] base;
    base = CHANGE_LINES[pattern];
    case (pattern)
      READS_FIRST: begin
        offer(base, 2, 0, given_ids ? 129 : -1);
        offer(base + 26'd1, 3, 1);
        offer(base + 26'd2, 2, 0, given_ids ? 130 : -1);
        offer(base + 26'd3, 2, 1);
        offer(base + 26'd4, 0, 0, given_ids ? 131 : -1);
        offer(base + 26'd5, 2, 1);
      end
      WRITES_FIRST: begin
        offer(base, 0, 1);
        offer(base + 26'd1, 0, 0);
        for (int i = 2; i < 6; i++)
          offer(base + 26'(i), 3, i % 2 == 0);
      end
      // A write is published only after its fourth beat and is eligible only once its line is staged, so a read
      // taken six cycles after it reaches the scheduler at about the same time. The class 0 read then goes first.
      default: begin
        offer(base, 1, 1);
        repeat (6) @(posedge fab_clk);
        #2;
        offer(base + 26'd1, 0, 0);
        offer(base + 26'd2, 3, 1);
      end
    endcase
  endtask

  // A read that gets another read's line leaves its own outstanding for good, so the rounds stop at the first
  // one that fails.
  bit change_failed = 0;

  // The first request is taken offset fab_clk edges after the edge that ends the TIMING0 write (before it when
  // negative). Edges of fab_clk and ctl_clk line up again every 30 ns, so phase picks one of the three alignments.
  task automatic change_round(int from_trcd, int to_trcd, int offset, int phase, int pattern, bit given_ids = 0);
    int errors_before;
    if (change_failed)
      return;
    errors_before = errors + phy_errors + reference.error_count;
    repeat (10) @(posedge ctl_clk);
    @(posedge fab_clk);
    while (fab_cycle % 3 != phase)
      @(posedge fab_clk);
    if (pattern == READS_FIRST)
      phy.cycle_read_latency(16, 13, 6);
    else
      phy.random_read_latency(MIN_READ_LATENCY, MAX_READ_LATENCY);
    phy.begin_change();
    fork
      begin
        repeat (offset < -1 ? -offset - 1 : 0) @(posedge fab_clk);
        register_write(TIMING0, timing0_with_trcd(to_trcd));
      end
      begin
        repeat (offset > -1 ? offset + 1 : 0) @(posedge fab_clk);
        #2;
        change_traffic(pattern, given_ids);
      end
    join
    wait_drained(4000);
    wait_copied();
    phy.end_change();
    if (errors + phy_errors + reference.error_count != errors_before) begin
      $display("TRCD %0d to %0d failed: %s, first request %0d fab_clk edges after the TIMING0 write, phase %0d",
               from_trcd, to_trcd, CHANGE_TRAFFIC[pattern], offset, phase);
      change_failed = 1;
    end
  endtask

  task automatic fill_change_lines();
    foreach (CHANGE_LINES[pattern])
      for (int i = 0; i < 6; i++)
        write_line_of(CHANGE_LINES[pattern] + 26'(i), i % 4, random_line(), 32'hffff_ffff);
    wait_drained(4000);
  endtask

  task automatic trcd_sweep(int first_pattern, int last_pattern);
    int pairs [3][2] = '{'{15, 6}, '{12, 6}, '{9, 7}};
    foreach (pairs[p]) begin
      set_trcd(pairs[p][0]);
      for (int pattern = first_pattern; pattern <= last_pattern; pattern++)
        for (int phase = 0; phase < 3; phase++)
          for (int offset = -9; offset <= 3; offset++) begin
            change_round(pairs[p][0], pairs[p][1], offset, phase, pattern);
            change_round(pairs[p][1], pairs[p][0], offset, phase, pattern);
          end
    end
  endtask

  task automatic trcd_changes();
    phy.begin_change();
    register_write(TIMING1, TIMING1_RESET);
    register_write(TIMING0, timing0_with_trcd(15));
    wait_config();
    phy.end_change();
    fill_change_lines();

    // reads first, and writes first with TIMING0 written two cycles after the last request
    for (int phase = 0; phase < 3; phase++) begin
      change_round(15, 6, 0, phase, READS_FIRST, 1);
      change_round(6, 15, 0, phase, READS_FIRST, 1);
    end
    set_trcd(12);
    for (int phase = 0; phase < 3; phase++) begin
      change_round(12, 6, -7, phase, WRITES_FIRST);
      change_round(6, 12, -7, phase, WRITES_FIRST);
    end
    trcd_sweep(READS_FIRST, STAGED_WRITE);
    if (change_failed)
      return;

    // CL 11 and CWL 5 need 12 clocks from a read to a write, against 7 at the defaults, so the staged write runs
    // again with them. Both take effect only at initialization, so the ctl side is reset first.
    change_latencies = {4'd5, 4'd11};
    set_trcd(9);
    #3.3ns;
    reset_domains(1, 0, 0, 100);
    settle_after_reset(0, 1);
    fill_change_lines();
    trcd_sweep(STAGED_WRITE, STAGED_WRITE);
  endtask

  // TWR without an MR0 code: every ACT that follows a write to bank 0 waits for the write recovery that MR0 holds
  task automatic write_recovery_pairs(logic [25:0] base);
    phy.recovery_margin = 1000;
    for (int i = 0; i < 40; i++) begin
      write_line_of(base + 26'(16 * i), 0, random_line(), 32'hffff_ffff);
      read_line_of(base + 26'(16 * i + 8), 0);
    end
    wait_drained(20000);
    for (int i = 0; i < 40; i++)
      read_line_of(base + 26'(16 * i), 0);
    wait_drained(20000);
    $display("ACT after a write to its bank: %0d tCK later than the write recovery and tRP allow, at the closest",
             phy.recovery_margin);
    if (phy.recovery_margin > 2)
      fail($sformatf("no ACT after a write came within 2 tCK of the end of write recovery and tRP (closest %0d)",
                     phy.recovery_margin));
  endtask

  task automatic test_partial();
    logic [25:0] line;
    start_controller(32'hA618_9868, 32'h000B_2C67, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    partial_cases();
  endtask

  task automatic partial_cases();
    logic [25:0] line;
    misplaced_last = 1;
    fork
      random_traffic(1500, 60, 60, 4);
      phy_updates(4, 1500);
    join
    wait_drained(20000);

    // more partial writes than merge entries, back to back
    for (int i = 0; i < 14; i++)
      write_line_of(pool[i], i % 4, random_line(), random_strobe() & 32'h7fff_ffff);
    wait_drained(8000);
    for (int i = 0; i < 14; i++)
      read_line_of(pool[i], i % 4);
    wait_drained(8000);

    // full and partial writes to one line from two classes, either order
    for (int i = 0; i < 8; i++) begin
      line = pool[20 + i];
      if (i % 2 == 0) begin
        write_line_of(line, 1, random_line(), 32'hffff_ffff);
        write_line_of(line, 2, random_line(), 32'h00ff_00f0);
      end
      else begin
        write_line_of(line, 2, random_line(), 32'h0f0f_0f0f);
        write_line_of(line, 1, random_line(), 32'hffff_ffff);
      end
      wait_drained(4000);
      read_line_of(line, 3);
    end
    wait_drained(4000);

    // full and partial writes to one line in one class, then reads behind them
    for (int i = 0; i < 8; i++) begin
      line = pool[40 + i];
      write_line_of(line, i % 4, random_line(), 32'hffff_ffff);
      write_line_of(line, i % 4, random_line(), random_strobe());
      read_line_of(line, i % 4);
      write_line_of(line, i % 4, random_line(), random_strobe());
      write_line_of(line, i % 4, random_line(), random_strobe());
      read_line_of(line, i % 4);
    end
    wait_drained(8000);

    // long runs of partial writes among full writes of the same classes
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 32; i++) begin
        int class_number;
        class_number = round == 0 ? 1 : round == 1 ? i % 2 : round == 2 ? (i / 8) % 4 : i % 4;
        line = pool[64 + 32 * (round % 2) + i];
        if (round == 3 ? i % 2 == 0 : $urandom_range(0, 3) != 0)
          write_line_of(line, class_number, random_line(), random_strobe() & 32'hffef_ffff);
        else
          write_line_of(line, class_number, random_line(), 32'hffff_ffff);
      end
      wait_drained(8000);
      for (int i = 0; i < 32; i++)
        read_line_of(pool[64 + 32 * (round % 2) + i], i % 4);
      wait_drained(8000);
    end

    // full writes staged while write-backs go ahead, with class 0 reads keeping the DRAM busy
    for (int i = 0; i < 24; i++) begin
      line = pool[160 + i];
      write_line_of(line, 1 + i % 3, random_line(), random_strobe() & 32'hfeff_ffff);
      write_line_of(line, 1 + i % 3, random_line(), 32'hffff_ffff);
      read_line_of(pool[192 + i], 0);
      read_line_of(pool[216 + i], 0);
      write_line_of(pool[240 + i], 1 + (i + 1) % 3, random_line(), 32'hffff_ffff);
      read_line_of(line, 1 + i % 3);
    end
    wait_drained(8000);

    // long PHY updates stop the windows, so that staged writes and write-backs pile up
    fork
      for (int i = 0; i < 600; i++) begin
        if ($urandom_range(0, 9) < 4)
          read_line_of(pool[256 + $urandom_range(0, 31)], 0);
        else
          write_line_of(pool[288 + $urandom_range(0, 31)], 1 + i % 3, random_line(),
                        $urandom_range(0, 1) ? random_strobe() & 32'hfeff_ffff : 32'hffff_ffff);
      end
      phy_updates(6, 150, 200);
    join
    wait_drained(20000);
    misplaced_last = 0;
  endtask

  task automatic wait_scrub_line(logic [25:0] line);
    logic [31:0] data;
    int polls;
    polls = 0;
    register_read(SCRUB_ADDR, data);
    while (data[30:5] < line) begin
      repeat (20) @(posedge fab_clk);
      register_read(SCRUB_ADDR, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("SCRUB_ADDR stays at line 0x%07h", data[30:5]));
        return;
      end
    end
  endtask

  task automatic test_scrub();
    logic [31:0] data;
    logic [25:0] line;
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, 32'd2, 0);
    wait_initialized();
    expect_register(SCRUB_ADDR, 32'hffff_ffff, 0, "SCRUB_ADDR before the first scrub");

    inject_error(26'd3, 2, 40'h00_0000_0080);
    inject_error(26'd5, 6, 40'h02_0000_0000);
    inject_error(26'd9, 4, 40'h00_0000_0003);
    register_write(INT_STATUS, 32'h7);
    scrub_watch = 1;
    register_write(CTRL, 32'h3);
    wait_scrub_line(26'd16);
    scrub_watch = 0;
    if (scrub_last_cycle - scrub_first_cycle < (scrub_reads - 2) * 32)
      fail($sformatf("%0d scrub reads in %0d ctl_clk cycles, more than one due every 32", scrub_reads, scrub_last_cycle - scrub_first_cycle));
    wait_error_snapshot();
    if (phy.peek(26'd3) != {8{reference.encode(0)}} || phy.peek(26'd5) != {8{reference.encode(0)}})
      fail("scrub did not write back lines with a correctable error");
    if (phy.peek(26'd9) == {8{reference.encode(0)}})
      fail("scrub wrote back a line with an uncorrectable error");
    if (reference.scrub_writes != 2)
      fail($sformatf("%0d scrub write-backs seen, expected 2", reference.scrub_writes));
    expect_register(ERR_COUNT, 32'hffff_ffff, 32'h0001_0002, "error counts after scrub");
    expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, 26'd9, 3'b000, 2'd3}, "uncorrectable scrub logged");
    expect_register(INT_STATUS, 32'h3, 32'h3, "scrub errors raise both interrupts");
    if (!fab_irq)
      fail("fab_irq low with enabled status bits set");

    // scrub of a line while a full and a partial write to it arrive
    for (int i = 0; i < 16; i++) begin
      int delay;
      int first_class;
      int second_class;
      register_read(SCRUB_ADDR, data);
      line = data[30:5] + 26'd6;
      inject_error(line, i % 8, 40'h00_0001_0000 << i);
      delay = 2 * (i % 8);
      first_class = i % 4;
      second_class = i % 2 == 0 ? first_class : (first_class + 1) % 4;
      @(posedge ctl_clk);
      while (!(activate_seen && activate_row_bank == {line[25:10] , 3'(line[2:0] - 3'd1)}))
        @(posedge ctl_clk);
      repeat (delay) @(posedge ctl_clk);
      write_line_of(line, first_class, random_line(), 32'hffff_ffff);
      write_line_of(line, second_class, random_line(), 32'h0ff0_f00f);
      wait_drained(4000);
      read_line_of(line, second_class);
      wait_drained(4000);
    end

    random_traffic(800, 50, 30, 4);
    wait_drained(8000);
    register_write(CTRL, 32'h1);
  endtask

  // snapshots are renewed about every 16 fab_clk cycles, so two periods are allowed after the data
  task automatic expect_counts_soon(string what);
    logic [31:0] data;
    logic [31:0] expected;
    longint limit;
    while (reference.outstanding_reads() > 0)
      @(posedge fab_clk);
    limit = fab_cycle + 32;
    expected = {saturated(reference.uncorrectable_lines), saturated(reference.corrected_lines)};
    register_read(ERR_COUNT, data);
    while (data != expected && fab_cycle < limit)
      register_read(ERR_COUNT, data);
    if (data != expected)
      fail($sformatf("%s: ERR_COUNT reads 0x%08h 32 fab_clk cycles after the data, expected 0x%08h", what, data, expected));
  endtask

  task automatic expect_error_counts(string what);
    wait_error_snapshot();
    expect_register(ERR_COUNT, 32'hffff_ffff, {16'(reference.uncorrectable_lines), 16'(reference.corrected_lines)}, what);
  endtask

  task automatic test_ecc();
    start_controller(32'h6412_6656, 32'h000B_1855, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    fork
      phy_updates(3, 2000);
      ecc_cases();
    join
  endtask

  task automatic ecc_cases();
    logic [25:0] lines [10];
    logic [319:0] stored;
    for (int i = 0; i < 10; i++) begin
      lines[i] = pool[100 + i];
      write_line_of(lines[i], 0, random_line(), 32'hffff_ffff);
    end
    wait_drained(4000);

    inject_error(lines[0], 0, 40'h00_0000_0020);
    inject_error(lines[1], 7, 40'h04_0000_0000);
    inject_error(lines[2], 3, 40'h00_0000_0210);
    inject_error(lines[3], 6, 40'h01_0000_0002);
    register_write(ERR_COUNT, 0);
    register_write(INT_STATUS, 32'h7);
    reference.corrected_lines = 0;
    reference.uncorrectable_lines = 0;
    wait_error_snapshot();
    expect_register(INT_STATUS, 32'h7, 0, "interrupts cleared");
    if (fab_irq)
      fail("fab_irq high with no status bit set");
    for (int i = 0; i < 4; i++)
      read_line_of(lines[i], 0);
    expect_counts_soon("single and double errors on reads");
    wait_drained(4000);
    expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, lines[3], 3'b000, 2'd1}, "read error logged");
    expect_register(INT_STATUS, 32'h7, 32'h3, "read errors raise both interrupts");
    if (!fab_irq)
      fail("fab_irq low with enabled status bits set");
    register_write(INT_STATUS, 32'h1);
    wait_error_snapshot();
    expect_register(INT_STATUS, 32'h7, 32'h2, "write of 1 clears only its bit");
    register_write(INT_ENABLE, 32'h1);
    wait_error_snapshot();
    if (fab_irq)
      fail("fab_irq high for a disabled status bit");
    register_write(INT_STATUS, 32'h2);
    register_write(INT_ENABLE, 32'h7);

    // partial write leaving an uncorrectable beat alone, then one covering it
    inject_error(lines[4], 5, 40'h00_0002_0008);
    write_line_of(lines[4], 1, random_line(), 32'h0020_000f);
    wait_drained(4000);
    expect_error_counts("uncorrectable beat under a partial write");
    expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, lines[4], 3'b000, 2'd2}, "read-modify-write error logged");
    stored = phy.peek(lines[4]);
    if (stored[40 * 5 + 32 +: 8] != (reference.check_bits(stored[40 * 5 +: 32]) ^ 8'h03))
      fail("beat left alone by a partial write is not written back poisoned");
    read_line_of(lines[4], 1);

    inject_error(lines[5], 5, 40'h00_0002_0008);
    write_line_of(lines[5], 2, random_line(), 32'h00f0_0001);
    read_line_of(lines[5], 2);

    inject_error(lines[6], 1, 40'h00_0000_1000);
    write_line_of(lines[6], 3, random_line(), 32'h0000_ff00);
    read_line_of(lines[6], 3);

    inject_error(lines[7], 2, 40'h80_0000_0001);
    write_line_of(lines[7], 0, random_line(), 32'hffff_ffff);
    read_line_of(lines[7], 0);

    inject_error(lines[8], 0, 40'h00_0000_0003);
    inject_error(lines[8], 7, 40'h00_0000_0003);
    write_line_of(lines[8], 0, random_line(), 32'h0);
    read_line_of(lines[8], 0);
    wait_drained(6000);
    expect_error_counts("errors under partial writes");

    // uncorrectable and clean lines read back to back, in alternation
    for (int i = 0; i < 16; i++)
      write_line_of(pool[120 + i], i % 4, random_line(), 32'hffff_ffff);
    wait_drained(4000);
    for (int i = 0; i < 16; i += 2)
      inject_error(pool[120 + i], (i / 2) % 8, 40'h00_0000_0101 << (i % 16));
    for (int i = 0; i < 16; i++)
      read_line_of(pool[120 + i], 1);
    for (int i = 15; i >= 0; i--)
      read_line_of(pool[120 + i], i % 4);
    wait_drained(6000);
    expect_error_counts("uncorrectable and clean lines in alternation");
    logged_lines_counted();

    register_write(ERR_COUNT, 32'h1234_5678);
    wait_error_snapshot();
    expect_register(ERR_COUNT, 32'hffff_ffff, 0, "a word write clears both counts");

    // random single and double errors under random traffic
    reference.corrected_lines = 0;
    reference.uncorrectable_lines = 0;
    fork
      random_traffic(1200, 50, 50, 4);
      random_errors(200);
    join
    wait_drained(20000);
    expect_error_counts("errors under random traffic");
  endtask

  // ERR_ADDR and the counts come from one snapshot, so a read of ERR_COUNT right after ERR_ADDR shows a new
  // line already counts that line
  task automatic logged_lines_counted();
    for (int i = 0; i < 6; i++) begin
      logic [25:0] line;
      logic [31:0] previous;
      logic [31:0] logged;
      logic [31:0] data;
      int polls;
      line = pool[140 + i];
      write_line_of(line, i % 4, random_line(), 32'hffff_ffff);
      wait_drained(4000);
      wait_error_snapshot();
      register_read(ERR_COUNT, previous);
      inject_error(line, i, 40'h00_0000_0005 << (3 * i));
      read_line_of(line, i % 4);
      logged = {1'b0, line, 3'b000, 2'd1};
      polls = 0;
      register_read(ERR_ADDR, data);
      while (data != logged && polls < 100) begin
        register_read(ERR_ADDR, data);
        polls++;
      end
      register_read(ERR_COUNT, data);
      if (polls == 100)
        fail($sformatf("ERR_ADDR never showed line 0x%07h", line));
      else if (data[31:16] != previous[31:16] + 16'd1 || data[15:0] != previous[15:0])
        fail($sformatf("ERR_COUNT reads 0x%08h right after ERR_ADDR showed line 0x%07h, expected 0x%08h",
                       data, line, previous + 32'h0001_0000));
      wait_drained(4000);
    end
  endtask

  task automatic random_errors(int count);
    for (int i = 0; i < count; i++) begin
      logic [25:0] line;
      int beat;
      repeat ($urandom_range(5, 40)) @(posedge fab_clk);
      line = pool[$urandom_range(0, POOL - 1)];
      if (!reference.busy(line) && reference.state_of(line) == 0 && !reference.stranded(line)) begin
        beat = $urandom_range(0, 7);
        if ($urandom_range(0, 2) == 0)
          inject_error(line, beat, (40'h1 << $urandom_range(0, 39)) | (40'h1 << $urandom_range(0, 39)));
        else
          inject_error(line, beat, 40'h1 << $urandom_range(0, 39));
      end
    end
  endtask

  function automatic int credit_of(logic [31:0] status);
    return int'($signed(status[12:8]));
  endfunction

  task automatic test_refresh();
    logic [31:0] status;
    int lowest;
    int highest;
    longint limit;
    phy.ctrlupd_enabled = 1;
    phy.ctrlupd_ack_delay = 3;

    // twenty refresh intervals pass during initialization
    init_waits = 32'h0004_0004;
    start_controller({4'd11, TIMING0_RESET[27:0]}, {11'd0, 5'd24, 2'd0, 6'd20, 4'd4, 4'd4}, {2'b00, 14'd400, 7'd0, 9'd40},
                     SCRUB_RESET, 32'h4);
    wait_initialized();
    write_recovery_pairs({16'd60, 7'd0, 3'd0});

    // idle: pull-ins bring the credit to +8
    limit = ctl_cycle + 6000;
    highest = -100;
    while (highest < 8 && ctl_cycle < limit) begin
      repeat (50) @(posedge fab_clk);
      register_read(STATUS, status);
      highest = credit_of(status);
    end
    if (highest != 8)
      fail($sformatf("refresh credit reached %0d when idle, expected +8", highest));

    // saturation: postponed down to -8, then forced
    lowest = 100;
    fork
      random_traffic(800, 50, 40, 4);
      begin
        repeat (10) @(posedge fab_clk);
        while (traffic_pending()) begin
          repeat (50) @(posedge fab_clk);
          register_read(STATUS, status);
          if (credit_of(status) < lowest)
            lowest = credit_of(status);
          if (credit_of(status) < -8 || credit_of(status) > 8)
            fail($sformatf("refresh credit %0d out of range", credit_of(status)));
          if (lowest == -8)
            phy.ctrlupd_ack_delay = 0;
        end
      end
    join
    wait_drained(20000);
    if (lowest != -8)
      fail($sformatf("refresh credit fell to %0d under saturation, expected -8", lowest));

    // idle again: pull-ins limited to 16 REF commands in 2 x tREFI
    limit = ctl_cycle + 8000;
    highest = -100;
    while (highest < 8 && ctl_cycle < limit) begin
      repeat (50) @(posedge fab_clk);
      register_read(STATUS, status);
      highest = credit_of(status);
    end
    if (highest != 8)
      fail($sformatf("refresh credit reached %0d after saturation, expected +8", highest));
    repeat (1000) @(posedge ctl_clk);
    if (phy.ctrlupd_acknowledged == 0 || phy.ctrlupd_timeouts == 0)
      fail($sformatf("controller updates: %0d acknowledged and %0d ended by tRFC, expected some of each",
                     phy.ctrlupd_acknowledged, phy.ctrlupd_timeouts));
  endtask

  function automatic bit traffic_pending();
    return request_queue.size() > 0 || reference.outstanding_reads() > 0 || reference.outstanding_writes() > 0;
  endfunction

  task automatic check_reset_value(logic [11:0] address, logic [31:0] expected, string name);
    expect_register(address, 32'hffff_ffff, expected, {name, " reset value"});
  endtask

  task automatic expect_error_response(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, address, 3'd2, 32'hffff_ffff, data, error);
    if (!error)
      fail($sformatf("%s of 0x%03h did not get an ERROR response", write ? "write" : "read", address));
  endtask

  task automatic ignored_transfer(logic [1:0] transfer_type, logic [11:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = transfer_type;
    ahb_haddr = address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("IDLE or BUSY transfer was not answered with OKAY and no wait state");
  endtask

  task automatic byte_write(logic [11:0] address, logic [2:0] size, logic [31:0] lane_data);
    logic [31:0] data;
    bit error;
    ahb_transfer(1, address, size, lane_data, data, error);
    if (error)
      fail($sformatf("sized write of 0x%03h got ERROR", address));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    check_reset_value(ID, 32'h4B44_0101, "ID");
    check_reset_value(CTRL, 0, "CTRL");
    check_reset_value(TIMING0, TIMING0_RESET, "TIMING0");
    check_reset_value(TIMING1, TIMING1_RESET, "TIMING1");
    check_reset_value(TIMING2, TIMING2_RESET, "TIMING2");
    check_reset_value(INIT, INIT_RESET, "INIT");
    check_reset_value(SCRUB, SCRUB_RESET, "SCRUB");
    check_reset_value(SCRUB_ADDR, 0, "SCRUB_ADDR");
    check_reset_value(ERR_COUNT, 0, "ERR_COUNT");
    check_reset_value(ERR_ADDR, 0, "ERR_ADDR");
    check_reset_value(INT_STATUS, 0, "INT_STATUS");
    check_reset_value(INT_ENABLE, 0, "INT_ENABLE");
    expect_register(STATUS, 32'hfffe_e0fd, 0, "STATUS unused bits and INIT_DONE");

    // access rules
    expect_error_response(0, 12'h034);
    expect_error_response(0, 12'h800);
    expect_error_response(1, 12'hffc);
    expect_error_response(1, ID);
    expect_error_response(1, STATUS);
    expect_error_response(1, SCRUB_ADDR);
    expect_error_response(1, ERR_ADDR);
    ignored_transfer(2'b00, INT_ENABLE, 32'h7);
    ignored_transfer(2'b01, INT_ENABLE, 32'h7);
    check_reset_value(INT_ENABLE, 0, "INT_ENABLE after IDLE and BUSY writes");
    check_reset_value(ID, 32'h4B44_0101, "ID after a write");
    check_reset_value(SCRUB_ADDR, 0, "SCRUB_ADDR after a write");

    register_write(TIMING0, 32'hffff_ffff);
    register_write(TIMING1, 32'hffff_ffff);
    register_write(TIMING2, 32'hffff_ffff);
    register_write(INIT, 32'hffff_ffff);
    register_write(SCRUB, 32'hffff_ffff);
    register_write(INT_ENABLE, 32'hffff_ffff);
    register_write(CTRL, 32'hffff_fffe);
    expect_register(TIMING0, 32'hffff_ffff, 32'hff3f_ffff, "TIMING0 fields");
    expect_register(TIMING1, 32'hffff_ffff, 32'h001f_3fff, "TIMING1 fields");
    expect_register(TIMING2, 32'hffff_ffff, 32'h3fff_01ff, "TIMING2 fields");
    expect_register(INIT, 32'hffff_ffff, 32'h03ff_03ff, "INIT fields");
    expect_register(SCRUB, 32'hffff_ffff, 32'h0000_ffff, "SCRUB fields");
    expect_register(INT_ENABLE, 32'hffff_ffff, 32'h7, "INT_ENABLE fields");
    expect_register(CTRL, 32'hffff_ffff, 32'h6, "CTRL fields");

    register_write(TIMING0, TIMING0_RESET);
    byte_write(TIMING0 + 12'd2, 3'd0, 32'h0012_0000);
    expect_register(TIMING0, 32'hffff_ffff, 32'h8412_7767, "byte write");
    byte_write(TIMING0 + 12'd1, 3'd0, 32'h0000_5a00);
    expect_register(TIMING0, 32'hffff_ffff, 32'h8412_5a67, "byte write to lane 1");
    byte_write(TIMING0 + 12'd2, 3'd1, 32'h3814_0000);
    expect_register(TIMING0, 32'hffff_ffff, 32'h3814_5a67, "halfword write");
    byte_write(TIMING1, 3'd1, 32'h0000_1555);
    expect_register(TIMING1, 32'hffff_ffff, 32'h001f_1555, "halfword write to the low half");
    register_write(CTRL, 0);
    register_write(INT_ENABLE, 0);

    // normal operation with back-pressure, gaps and updates, and TWR 9, which MR0 codes as 10
    start_controller({4'd9, TIMING0_RESET[27:0]}, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    expect_register(INT_STATUS, 32'h7, 32'h4, "INIT_DONE interrupt");
    if (!fab_irq)
      fail("fab_irq low after INIT_DONE with its enable set");
    register_write(INT_STATUS, 32'h4);
    wait_error_snapshot();
    expect_register(INT_STATUS, 32'h7, 0, "INIT_DONE cleared");
    if (fab_irq)
      fail("fab_irq high after INT_STATUS was cleared");
    register_write(CTRL, 32'h0);
    wait_config();
    expect_register(STATUS, 32'h1, 32'h1, "clearing START does not stop the DRAM");
    write_recovery_pairs({16'd40, 7'd0, 3'd0});

    read_backpressure = 1;
    request_gaps = 1;
    data_gaps = 1;
    fork
      random_traffic(1500, 50, 20, 4);
      phy_updates(3, 1000);
      begin
        repeat (1500) @(posedge ctl_clk);

        // timing change in mid-traffic
        phy.begin_change();
        register_write(TIMING0, 32'h8418_9967);
        register_write(TIMING1, 32'h000E_2C6C);
        wait_config();
        repeat (100) @(posedge ctl_clk);
        phy.end_change();
        expect_register(TIMING0, 32'hffff_ffff, 32'h8418_9967, "TIMING0 after the change");
      end
    join
    wait_drained(20000);
    read_backpressure = 0;
    request_gaps = 0;
    data_gaps = 0;
    error_count_cases();
  endtask

  // error counts, cleared by field

  typedef struct {
    bit          placed;
    longint      clear_edge;
    logic [31:0] prior;
    logic [31:0] on_edge;
    logic [31:0] later;
  } clear_trace_t;

  logic [25:0] error_lines [16];
  bit error_stream_stop = 0;

  function automatic logic [15:0] saturated(int count);
    return count > 32'hffff ? 16'hffff : 16'(count);
  endfunction

  // bit 0 for CORRECTED, bit 1 for UNCORRECTABLE
  function automatic logic [1:0] cleared_fields(logic [11:0] address, logic [2:0] size);
    if (size == 3'd2)
      return 2'b11;
    return address[1] ? 2'b10 : 2'b01;
  endfunction

  function automatic int reference_count(int field);
    return field == 0 ? reference.corrected_lines : reference.uncorrectable_lines;
  endfunction

  function automatic void set_reference_count(int field, int count);
    if (field == 0)
      reference.corrected_lines = count;
    else
      reference.uncorrectable_lines = count;
  endfunction

  function automatic string field_name(int field);
    return field == 0 ? "CORRECTED" : "UNCORRECTABLE";
  endfunction

  function automatic string size_name(logic [2:0] size);
    return size == 3'd0 ? "byte" : size == 3'd1 ? "halfword" : "word";
  endfunction

  // even lines hold a correctable error and odd lines an uncorrectable one, each bank twice
  task automatic prepare_error_lines();
    for (int i = 0; i < 16; i++) begin
      error_lines[i] = pool[400 + i];
      write_line_of(error_lines[i], i % 4, random_line(), 32'hffff_ffff);
    end
    wait_drained(4000);
    for (int i = 0; i < 16; i++)
      inject_error(error_lines[i], i % 8, i % 2 == 0 ? 40'h00_0000_0001 << (2 * i) : 40'h00_0000_0003 << (2 * i));
  endtask

  // kind 1 reads correctable lines, 2 uncorrectable ones and 3 both in turn, and a count of 0 reads until stopped
  task automatic error_reads(int count, int kinds);
    for (int i = 0; count == 0 ? !error_stream_stop : i < count; i++) begin
      int index;
      index = kinds == 3 ? i % 16 : 2 * (i % 8) + (kinds == 2 ? 1 : 0);
      read_line_of(error_lines[index], i % 4);
    end
  endtask

  task automatic address_phase(bit write, logic [11:0] address, logic [2:0] size);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // ERR_COUNT is read back to back, one read a cycle, and a read returns the counts as the edge that ended its
  // address phase left them, so each snapshot shows on its own edge. The snapshot spacing repeats every three
  // snapshots, as the clock phases do, so four in a row predict the next ones. The write's data phase then ends
  // offset edges after a predicted snapshot.
  task automatic clear_against_snapshot(logic [11:0] address, logic [2:0] size, logic [31:0] data, int offset,
                                        output clear_trace_t result);
    logic [31:0] counts [longint];
    longint changes [$];
    longint anchors [3];
    longint cadence;
    longint target;
    longint edge_number;
    longint data_edge;
    logic [31:0] value;
    bit ready;
    bit response;
    bit address_read;
    bit address_write;
    bit data_read;
    bit data_write;
    bit issuing;

    result = '{placed: 0, clear_edge: -10, prior: '0, on_edge: '0, later: '0};
    target = -1;
    cadence = 0;
    data_read = 0;
    data_write = 0;
    issuing = 1;
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1;
    @(posedge fab_clk);
    #1;
    address_phase(0, ERR_COUNT, 3'd2);
    address_read = 1;
    address_write = 0;

    for (int cycle = 0; cycle < 800 && (issuing || data_read || data_write); cycle++) begin
      @(posedge fab_clk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      value = ahb_hrdata;
      #1;
      edge_number = fab_cycle;
      if ((data_read || data_write) && (!ready || response)) begin
        fail($sformatf("ERR_COUNT %s got a wait state or an ERROR response", data_write ? "write" : "read"));
        break;
      end
      if (data_read) begin
        counts[data_edge] = value;
        if (counts.exists(data_edge - 1) && counts[data_edge - 1] != value && data_edge != result.clear_edge)
          changes.push_back(data_edge);
      end

      // the address phase that ended on this edge moves to its data phase
      data_read = address_read;
      data_write = address_write;
      data_edge = edge_number;
      ahb_hwdata = data_write ? data : $urandom;

      // learn the cadence from four snapshots in a row
      if (target < 0 && changes.size() >= 4) begin
        int n;
        bit steady;
        n = changes.size();
        steady = 1;
        for (int k = n - 3; k < n; k++)
          if (changes[k] - changes[k - 1] < 8 || changes[k] - changes[k - 1] > 24)
            steady = 0;
        if (steady) begin
          for (int k = 0; k < 3; k++)
            anchors[k] = changes[n - 4 + k];
          cadence = changes[n - 1] - changes[n - 4];
          target = changes[n - 1];
          while (target < edge_number + 4) begin
            longint next;
            next = -1;
            for (int k = 0; k < 3; k++)
              for (longint e = anchors[k]; e <= target + 24; e += cadence)
                if (e > target && (next < 0 || e < next))
                  next = e;
            target = next;
          end
          result.clear_edge = target + offset;
        end
      end

      // next address phase, which ends on the following edge
      address_read = 0;
      address_write = 0;
      if (target >= 0 && edge_number + 1 > target + 40)
        issuing = 0;
      if (!issuing) begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
      end
      else if (target >= 0 && edge_number + 2 == result.clear_edge) begin
        address_phase(1, address, size);
        address_write = 1;
      end
      else begin
        address_phase(0, ERR_COUNT, 3'd2);
        address_read = 1;
      end
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;

    if (target < 0 || !counts.exists(result.clear_edge - 2) || !counts.exists(result.clear_edge) ||
        !counts.exists(result.clear_edge + 1))
      return;
    result.placed = 1;
    result.prior = counts[result.clear_edge - 2];
    result.on_edge = counts[result.clear_edge];
    result.later = counts[result.clear_edge + 1];

    // after the cadence was learned the counts change only on snapshot edges, and on the clearing edge
    foreach (counts[e]) begin
      bit on_grid;
      if (e <= anchors[0] || e == result.clear_edge || !counts.exists(e - 1) || counts[e - 1] == counts[e])
        continue;
      on_grid = 0;
      for (int k = 0; k < 3; k++)
        if ((e - anchors[k]) % cadence == 0)
          on_grid = 1;
      if (!on_grid)
        fail($sformatf("ERR_COUNT changed from 0x%08h to 0x%08h on fab_clk edge %0d, between snapshots",
                       counts[e - 1], counts[e], e));
    end
  endtask

  // The snapshot falls one edge before the clearing edge for offset 1, on it for 0 and one edge after it for -1.
  // The case is tried again when that snapshot brought errors of one kind only.
  task automatic clear_case(logic [11:0] address, logic [2:0] size, int offset);
    logic [1:0] cleared;
    string what;
    bit covered;
    cleared = cleared_fields(address, size);
    if (offset > 0)
      what = "one edge before";
    else if (offset == 0)
      what = "on";
    else
      what = "one edge after";
    what = $sformatf("%s write to 0x%03h, snapshot %s the clearing edge", size_name(size), address, what);
    covered = 0;
    for (int attempt = 0; attempt < 4 && !covered; attempt++) begin
      clear_trace_t trace;
      logic [31:0] counts;
      int errors_before;
      errors_before = errors;
      error_stream_stop = 0;
      fork
        error_reads(0, 3);
        begin
          clear_against_snapshot(address, size, $urandom, offset, trace);
          error_stream_stop = 1;
        end
      join
      wait_drained(4000);
      wait_error_snapshot();
      register_read(ERR_COUNT, counts);
      if (!trace.placed) begin
        $display("%s: no steady snapshot cadence seen, tried again", what);
        set_reference_count(0, counts[15:0]);
        set_reference_count(1, counts[31:16]);
        continue;
      end
      covered = 1;
      $display("%s: 0x%08h two edges before, 0x%08h after, 0x%08h a cycle later, 0x%08h at the end", what,
               trace.prior, trace.on_edge, trace.later, counts);

      for (int field = 0; field < 2; field++) begin
        logic [15:0] prior;
        logic [15:0] on_edge;
        logic [15:0] later;
        logic [15:0] final_count;
        int total;
        prior = trace.prior[16 * field +: 16];
        on_edge = trace.on_edge[16 * field +: 16];
        later = trace.later[16 * field +: 16];
        final_count = counts[16 * field +: 16];
        total = reference_count(field);
        if (cleared[field]) begin
          if ((offset != 0 && on_edge != 0) || (offset > 0 && later != 0) || (offset == 0 && later != on_edge))
            fail($sformatf("%s: %s reads 0x%04h after the write and 0x%04h a cycle later, from 0x%04h", what,
                           field_name(field), on_edge, later, prior));
          if (offset == 0 && on_edge == 0 || offset < 0 && later == 0)
            covered = 0;

          // a saturated count hides how many errors came before the edge, so only a bound is checked
          if (prior == 16'hffff || offset > 0) begin
            if (prior != 16'hffff && total - prior - final_count <= 0)
              covered = 0;
            if (final_count < on_edge || final_count > 16'h00ff)
              fail($sformatf("%s: %s reads 0x%04h once the errors are counted, 0x%04h after the write", what,
                             field_name(field), final_count, on_edge));
            set_reference_count(field, final_count);
          end
          else begin
            set_reference_count(field, total - prior);
            if (final_count != saturated(total - prior))
              fail($sformatf("%s: %s reads 0x%04h once the errors are counted, expected 0x%04h (0x%04h counted, 0x%04h before the edge)",
                             what, field_name(field), final_count, saturated(total - prior), saturated(total), prior));
          end
        end
        else begin
          if (prior == 16'hffff) begin
            if (on_edge != prior || later != prior || final_count != 16'hffff)
              fail($sformatf("%s: saturated %s reads 0x%04h, 0x%04h and 0x%04h", what, field_name(field), on_edge,
                             later, final_count));
          end
          else begin
            if ((offset < 0 && on_edge != prior) || on_edge < prior || (offset >= 0 && later != on_edge) || later < on_edge)
              fail($sformatf("%s: %s left to run reads 0x%04h before, 0x%04h after the write and 0x%04h a cycle later",
                             what, field_name(field), prior, on_edge, later));
            if (offset >= 0 ? on_edge == prior : later == on_edge)
              covered = 0;
          end
          if (final_count != saturated(total))
            fail($sformatf("%s: %s reads 0x%04h once the errors are counted, expected 0x%04h", what, field_name(field),
                           final_count, saturated(total)));
        end
      end
      if (errors != errors_before)
        break;
      if (!covered)
        $display("%s: the snapshot brought errors of one kind only, tried again", what);
    end
    if (!covered)
      fail($sformatf("%s: no snapshot with errors of both kinds in four tries", what));
  endtask

  task automatic error_count_cases();
    logic [11:0] address;
    logic [2:0] size;
    prepare_error_lines();
    wait_error_snapshot();
    register_write(ERR_COUNT, $urandom);
    reference.corrected_lines = 0;
    reference.uncorrectable_lines = 0;
    expect_counts_soon("ERR_COUNT cleared by a word write");

    // each size and lane, snapshot before, on and after
    for (int i = 0; i < 7; i++) begin
      size = i < 4 ? 3'd0 : i < 6 ? 3'd1 : 3'd2;
      address = ERR_COUNT + (i < 4 ? 12'(i) : i < 6 ? 12'(2 * (i - 4)) : 12'd0);
      for (int offset = 1; offset >= -1; offset--)
        clear_case(address, size, offset);
    end
    clear_side_effects();
    saturation_cases();
  endtask

  // ERR_ADDR, INT_STATUS and fab_irq across clears
  task automatic clear_side_effects();
    logic [31:0] error_address;
    logic [31:0] status;
    logic [31:0] enable;
    register_read(ERR_ADDR, error_address);
    register_read(INT_STATUS, status);
    register_read(INT_ENABLE, enable);
    if (status[1:0] != 2'b11 || !fab_irq)
      fail($sformatf("INT_STATUS 0x%08h and fab_irq %0d after errors of both kinds", status, fab_irq));
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 7; i++) begin
        byte_write(ERR_COUNT + (i < 4 ? 12'(i) : i < 6 ? 12'(2 * (i - 4)) : 12'd0), i < 4 ? 3'd0 : i < 6 ? 3'd1 : 3'd2,
                   $urandom);
        expect_register(ERR_ADDR, 32'hffff_ffff, error_address, "ERR_ADDR after a clear of ERR_COUNT");
        expect_register(INT_STATUS, 32'hffff_ffff, status, "INT_STATUS after a clear of ERR_COUNT");
        if (fab_irq != |(status & enable))
          fail($sformatf("fab_irq %0d after a clear of ERR_COUNT, with INT_STATUS 0x%08h", fab_irq, status));
      end
      reference.corrected_lines = 0;
      reference.uncorrectable_lines = 0;
      expect_counts_soon("ERR_COUNT after clears of each size");
      register_write(INT_STATUS, 32'h3);
      status = status & ~32'h3;
    end

    read_line_of(error_lines[0], 0);
    read_line_of(error_lines[5], 1);
    expect_counts_soon("errors counted after clears");
    wait_drained(4000);
    expect_register(INT_STATUS, 32'h3, 32'h3, "errors after a clear raise both interrupts");
    expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, error_lines[5], 3'b000, 2'd1}, "uncorrectable line after a clear");
    if (!fab_irq)
      fail("fab_irq low after errors that followed a clear");
  endtask

  // one count to 0xFFFE, 0xFFFF and past it
  task automatic saturate(int field);
    error_reads(16'hfffe - reference_count(field), field + 1);
    wait_drained(4000);
    expect_counts_soon($sformatf("%s one short of saturation", field_name(field)));
    error_reads(1, field + 1);
    error_reads(1, 2 - field);
    wait_drained(4000);
    expect_counts_soon($sformatf("%s saturated", field_name(field)));
    error_reads(40, 3);
    wait_drained(4000);
    expect_counts_soon($sformatf("%s past saturation", field_name(field)));
  endtask

  task automatic saturation_cases();
    saturate(0);
    clear_case(ERR_COUNT + 12'd2, 3'd1, 0);
    clear_case(ERR_COUNT + 12'd1, 3'd0, 0);
    saturate(1);
    clear_case(ERR_COUNT, 3'd0, 0);
    clear_case(ERR_COUNT, 3'd2, 0);
    expect_counts_soon("counting again after clears of saturated counts");
  endtask

  // clear on a given edge, then read
  task automatic clear_and_read(logic [11:0] address, logic [2:0] size, int edge_index, output logic [31:0] counts);
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1;
    repeat (edge_index) @(posedge fab_clk);
    #1;
    address_phase(1, address, size);
    @(posedge fab_clk);
    #1;
    ahb_hwdata = $urandom;
    address_phase(0, ERR_COUNT, 3'd2);
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("write of ERR_COUNT right after a reset did not end with OKAY and no wait state");
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    counts = ahb_hrdata;
    if (!ahb_hreadyout || ahb_hresp)
      fail("read of ERR_COUNT right after a reset did not end with OKAY and no wait state");
    ahb_busy = 0;
  endtask

  // The clear's address phase ends on the first to fourth fab_clk edge after the release, because the release
  // inside the block follows a synchronizer. A fab reset has already cleared the counts, and a ctl reset keeps them.
  task automatic clears_after_resets(bit ctl, bit fab);
    logic [11:0] addresses [4] = '{ERR_COUNT + 12'd1, ERR_COUNT + 12'd2, ERR_COUNT, ERR_COUNT + 12'd3};
    logic [2:0] sizes [4] = '{3'd0, 3'd1, 3'd2, 3'd0};
    for (int round = 0; round < 4; round++) begin
      logic [1:0] cleared;
      logic [31:0] kept;
      logic [31:0] counts;
      string what;
      if (ctl && fab)
        what = "ctl and fab";
      else if (ctl)
        what = "ctl";
      else
        what = "fab";
      what = $sformatf("%s write to 0x%03h on fab_clk edge %0d after the %s reset", size_name(sizes[round]),
                       addresses[round], round + 1, what);
      cleared = cleared_fields(addresses[round], sizes[round]);
      prepare_error_lines();
      wait_error_snapshot();
      register_write(ERR_COUNT, $urandom);
      reference.corrected_lines = 0;
      reference.uncorrectable_lines = 0;
      for (int i = 0; i < 3 + round; i++)
        read_line_of(error_lines[i], i % 4);
      expect_counts_soon($sformatf("errors ahead of reset %0d", round));
      wait_drained(4000);

      @(posedge fab_clk);
      #3.3ns;
      reset_domains(ctl, fab, ctl && fab, 100);
      clear_and_read(addresses[round], sizes[round], round, counts);
      kept = fab ? 32'h0 : {saturated(reference.uncorrectable_lines), saturated(reference.corrected_lines)};
      kept = kept & ~{{16{cleared[1]}}, {16{cleared[0]}}};
      $display("%s: ERR_COUNT 0x%08h", what, counts);
      if (counts != kept)
        fail($sformatf("%s: ERR_COUNT reads 0x%08h directly after, expected 0x%08h", what, counts, kept));
      if (fab || cleared[0])
        reference.corrected_lines = 0;
      if (fab || cleared[1])
        reference.uncorrectable_lines = 0;
      settle_after_reset(fab, ctl);
      expect_counts_soon($sformatf("%s, once settled", what));
      wait_error_snapshot();
      expect_counts_soon($sformatf("%s, snapshots later", what));

      prepare_error_lines();
      read_line_of(error_lines[0], 0);
      read_line_of(error_lines[1], 1);
      expect_counts_soon($sformatf("errors after the %s", what));
      wait_drained(4000);
    end
  endtask

  // resets

  localparam logic [11:0] CONFIGURATION [6] = '{CTRL, TIMING0, TIMING1, TIMING2, INIT, SCRUB};

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      CTRL: return 32'h0000_0007;
      TIMING0: return 32'hff3f_ffff;
      TIMING1: return 32'h001f_3fff;
      TIMING2: return 32'h3fff_01ff;
      INIT: return 32'h03ff_03ff;
      default: return 32'h0000_ffff;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      CTRL: return 0;
      TIMING0: return TIMING0_RESET;
      TIMING1: return TIMING1_RESET;
      TIMING2: return TIMING2_RESET;
      INIT: return INIT_RESET;
      default: return SCRUB_RESET;
    endcase
  endfunction

  // the configuration registers read back as programmed after a fab reset alone, and all at their reset values
  // after both resets together
  task automatic check_configuration(bit reset_values, string what);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] data;
      logic [31:0] programmed;
      logic [31:0] expected;
      register_read(CONFIGURATION[i], data);
      programmed = registers[CONFIGURATION[i][5:2]] & field_mask(CONFIGURATION[i]);
      expected = reset_values ? reset_value(CONFIGURATION[i]) : programmed;
      if (data != expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (programmed 0x%08h, reset value 0x%08h)", what,
                       CONFIGURATION[i], data, expected, programmed, reset_value(CONFIGURATION[i])));
    end
    if (reset_values)
      mirror_reset_values();
  endtask

  task automatic settle_after_reset(bit fab_reset, bit ctl_reset);
    @(posedge fab_clk);
    accept_deadline = fab_cycle + 8;
    if (fab_reset) begin
      repeat (10) @(posedge fab_clk);
      check_configuration(ctl_reset, ctl_reset ? "after fab_rst_n and ctl_rst_n" : "after fab_rst_n alone");
      phy.begin_change();
      start_controller(registers[TIMING0[5:2]], registers[TIMING1[5:2]], registers[TIMING2[5:2]], SCRUB_RESET, 0);
      wait_config();
      phy.end_change();
    end
    if (ctl_reset)
      wait_initialized();
    repeat (300) @(posedge ctl_clk);
    reference.close_stranded_writes();
  endtask

  task automatic offered_when_reset();
    for (int i = 0; i < 50 && !offering; i++)
      @(posedge fab_clk);
    #(($urandom_range(1, 9) + 0.3) * 1ns);
  endtask

  task automatic reset_domains(bit ctl, bit fab, bit io, int length_ns);
    $display("%0.1f ns: reset of ctl %0d fab %0d io %0d for %0d ns", $realtime, ctl, fab, io, length_ns);
    if (ctl)
      ctl_rst_n = 0;
    if (fab) begin
      fab_rst_n = 0;
      fab_reset_guard = 1;
    end
    if (io)
      io_rst_n = 0;
    #(length_ns * 1ns);
    ctl_rst_n = 1;
    fab_rst_n = 1;
    io_rst_n = 1;
  endtask

  task automatic anchor(int kind, int offset);
    if (kind == 0) begin
      int serial;
      serial = accepted_serial;
      while (accepted_serial == serial)
        @(posedge fab_clk);
      repeat (offset) @(posedge fab_clk);
    end
    else if (kind == 1) begin
      @(posedge ctl_clk);
      while (dfi_rddata_valid == 0)
        @(posedge ctl_clk);
      repeat (offset) @(posedge ctl_clk);
    end
    else if (kind == 2) begin
      @(posedge ctl_clk);
      while (!read_seen)
        @(posedge ctl_clk);
      repeat (offset) @(posedge ctl_clk);
    end
    else begin
      register_write(TIMING1, registers[TIMING1[5:2]]);
      repeat (offset) @(posedge fab_clk);
    end
    #(($urandom_range(1, 6) + 0.3) * 1ns);
  endtask

  // both resets return the configuration to its reset values, and the DRAM is initialized again from them
  function automatic void mirror_reset_values();
    phy.begin_change();
    for (int i = 1; i < 5; i++)
      phy.set_register(CONFIGURATION[i], reset_value(CONFIGURATION[i]));
  endfunction

  // CL moves between 7 and 8 while ctl_rst_n is low, so the initialization after it must use the new copy
  task automatic latency_change_in_reset();
    repeat (2) @(posedge fab_clk);
    register_write(TIMING0, registers[TIMING0[5:2]] ^ 32'h0000_000F);
  endtask

  // ERR_COUNT is a register, so it holds its counts through a ctl reset
  bit count_watch = 0;

  task automatic counts_across_ctl_reset();
    register_write(ERR_COUNT, 0);
    reference.corrected_lines = 0;
    reference.uncorrectable_lines = 0;

    // errors, a reset, more errors, a clear, a reset and errors again
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        register_write(ERR_COUNT, 0);
        reference.corrected_lines = 0;
        reference.uncorrectable_lines = 0;
        expect_counts_soon("ERR_COUNT cleared after a ctl reset");
        watch_counts_across_reset();
      end
      for (int i = 0; i < 3; i++)
        write_line_of(pool[200 + 3 * round + i], i, random_line(), 32'hffff_ffff);
      wait_drained(4000);
      inject_error(pool[200 + 3 * round], 1 + round, 40'h00_0000_0400 << round);
      inject_error(pool[201 + 3 * round], 4, 40'h00_0300_0000 >> round);
      inject_error(pool[202 + 3 * round], 7 - round, 40'h10_0000_0000 << round);
      for (int i = 0; i < 3; i++)
        read_line_of(pool[200 + 3 * round + i], 3 - i);
      expect_counts_soon($sformatf("errors in round %0d around ctl resets", round));
      wait_drained(4000);
      if (round == 0)
        watch_counts_across_reset();
    end
  endtask

  task automatic watch_counts_across_reset();
    logic [31:0] expected;
    expected = {16'(reference.uncorrectable_lines), 16'(reference.corrected_lines)};
    count_watch = 1;
    fork
      begin
        logic [31:0] data;
        while (count_watch) begin
          register_read(ERR_COUNT, data);
          if (data != expected) begin
            fail($sformatf("ERR_COUNT reads 0x%08h around a ctl reset, expected 0x%08h", data, expected));
            count_watch = 0;
          end
          // leave the bus free for an edge, or the other process never gets it
          repeat (2) @(posedge fab_clk);
        end
      end
      begin
        repeat (20) @(posedge fab_clk);
        #3.3ns;
        reset_domains(1, 0, 0, 100);
        settle_after_reset(0, 1);
        count_watch = 0;
      end
    join
  endtask

  // one read, and fab_rst_n falling in each ctl_clk cycle around its window
  task automatic reads_in_flight();
    for (int offset = 2; offset < 16; offset++) begin
      int serial;
      serial = accepted_serial;
      read_line_of(pool[300 + offset], offset % 4);
      while (accepted_serial == serial)
        @(posedge fab_clk);
      repeat (offset) @(posedge ctl_clk);
      #1.3ns;
      reset_domains(0, 1, 0, 100);
      settle_after_reset(1, 0);
    end
  endtask

  task automatic test_resets_ctl();
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    counts_across_ctl_reset();
    fork
      background_traffic(50, 20);
    join_none
    for (int i = 0; i < 20; i++) begin
      repeat ($urandom_range(100, 300)) @(posedge fab_clk);
      anchor(i % 4, i / 4);
      fork
        reset_domains(1, 0, 0, 100);
        if (i % 4 == 3)
          latency_change_in_reset();
      join
      settle_after_reset(0, 1);
    end
    offered_when_reset();
    reset_domains(1, 0, 0, 100);
    settle_after_reset(0, 1);
    stop_traffic();
    wait_drained(20000);
    resets_while_writing();
    short_refresh_across_ctl_reset();
    clears_after_resets(1, 0);
  endtask

  function automatic bit write_command_driven();
    for (int p = 0; p < 4; p++)
      if (!dfi_cs_n[p] && dfi_ras_n[p] && !dfi_cas_n[p] && !dfi_we_n[p])
        return 1;
    return 0;
  endfunction

  // A PHY update keeps the heads from being served. With one write of class 1 staged, class 0 must still stage its
  // three heads, so the port takes 21 writes of class 0 before fab_req_ready stays 0, and every staging buffer is used.
  task automatic writes_taken_while_held(logic [25:0] base, string what);
    fork
      phy.request_update(800);
      begin
        int serial;
        int last;
        int idle;
        @(posedge ctl_clk);
        while (!dfi_phyupd_ack)
          @(posedge ctl_clk);
        write_line_of(base + 26'd31, 1, random_line(), 32'hffff_ffff);
        repeat (60) @(posedge fab_clk);
        serial = accepted_serial;
        fork
          for (int k = 0; k < 24; k++)
            write_line_of(base + 26'(k), 0, random_line(), 32'hffff_ffff);
          begin
            last = serial;
            idle = 0;
            while (idle < 100) begin
              @(posedge fab_clk);
              idle = accepted_serial == last ? idle + 1 : 0;
              last = accepted_serial;
            end
            if (accepted_serial - serial != 21)
              fail($sformatf("%s: the port took %0d writes of class 0 while its heads were not served, expected 21",
                             what, accepted_serial - serial));
          end
        join
      end
    join
    wait_drained(8000);
  endtask

  // Four writes, one of each class, are staged while a PHY update holds the windows, and run in class order after
  // it. The reset falls in the ctl_clk cycle after the fourth WR command, before the last data of that write is
  // driven, so all four staging buffers have been in use and the last is still sending.
  task automatic resets_while_writing();
    logic [25:0] base;
    base = {16'd360, 7'd0, 3'd0};
    writes_taken_while_held(base, "after the resets in mid-traffic");
    for (int round = 0; round < 6; round++) begin
      int commands;
      longint limit;
      fork
        phy.request_update(150);
        begin
          @(posedge ctl_clk);
          while (!dfi_phyupd_ack)
            @(posedge ctl_clk);
          for (int c = 0; c < 4; c++)
            write_line_of(base + 26'(1024 + 8 * round + c), c, random_line(), 32'hffff_ffff);
        end
      join
      commands = 0;
      limit = ctl_cycle + 2000;
      while (commands < 4 && ctl_cycle < limit) begin
        @(posedge ctl_clk);
        if (write_command_driven())
          commands++;
      end
      if (commands < 4) begin
        fail($sformatf("%0d of 4 WR commands after the PHY update in round %0d", commands, round));
        break;
      end
      #((round % 2 == 0 ? 1.3 : 4.3) * 1ns);
      reset_domains(1, 0, 0, 100);
      settle_after_reset(0, 1);
      writes_taken_while_held(base + 26'(64 * (round + 1)), $sformatf("after ctl reset %0d during a write", round));
    end
  endtask

  // a ctl reset alone must not bring back the default TREFI: the DRAM model counts a REF due every
  // programmed TREFI, and the default rate would owe one more REF every 1.3 intervals
  task automatic short_refresh_across_ctl_reset();
    register_write(TIMING2, {2'b00, 14'd1040, 7'd0, 9'd139});
    wait_config();
    repeat (4 * 1040 / 4) @(posedge ctl_clk);
    reset_domains(1, 0, 0, 100);
    settle_after_reset(0, 1);
    repeat (16 * 1040 / 4) @(posedge ctl_clk);
  endtask

  // START cleared while ctl_rst_n is low: the copy sent after the reset has START at 0, so initialization must
  // not run again. Each round sends one more copy, so that the request toggle is tried at both levels.
  task automatic test_start_reset();
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    for (int round = 0; round < 4; round++) begin
      bit started;
      register_write(TIMING1, TIMING1_RESET);
      wait_config();
      #3.3ns;
      fork
        reset_domains(1, 0, 0, 200);
        begin
          repeat (3) @(posedge fab_clk);
          register_write(CTRL, 32'h0);
        end
      join
      started = 0;
      repeat (3000) begin
        @(posedge ctl_clk);
        if (dfi_init_start)
          started = 1;
      end
      if (started)
        fail($sformatf("DRAM initialization started in round %0d with CTRL.START cleared during the ctl reset", round));
      register_write(CTRL, 32'h1);
      wait_initialized();
    end
  endtask

  // CL 8 (DDR3-1066G), half the default TREFI and a longer TRFC
  localparam logic [31:0] TIMING0_CL8 = 32'h8414_7768;
  localparam logic [31:0] TIMING2_REFRESH = {2'b00, 14'd2080, 7'd0, 9'd160};

  // Over a span of idle time at a credit of +8, every TREFI tick is answered by a pulled-in REF, so the REF count
  // gives the TREFI that the controller uses.
  task automatic refresh_rate_at_full_credit(int intervals, string what);
    logic [31:0] status;
    longint limit;
    longint refreshes;
    int trefi;
    trefi = registers[TIMING2[5:2]][29:16];
    limit = ctl_cycle + 20 * trefi;
    status = 0;
    while (credit_of(status) < 8 && ctl_cycle < limit) begin
      repeat (50) @(posedge fab_clk);
      register_read(STATUS, status);
    end
    if (credit_of(status) != 8) begin
      fail($sformatf("%s: refresh credit reached %0d when idle, expected +8", what, credit_of(status)));
      return;
    end
    refreshes = refresh_count;
    repeat (intervals * trefi / 4) @(posedge ctl_clk);
    if (refresh_count - refreshes < intervals - 1 || refresh_count - refreshes > intervals + 1)
      fail($sformatf("%s: %0d REF commands in %0d x TREFI (%0d tCK) at a credit of +8, expected %0d to %0d", what,
                     refresh_count - refreshes, intervals, intervals * trefi, intervals - 1, intervals + 1));
  endtask

  // The DRAM keeps the mode registers of its initialization through a fab reset alone, so the controller must
  // keep reading at that CL, writing at that CWL and refreshing at the programmed TREFI and TRFC.
  task automatic fab_reset_keeps_timing();
    logic [25:0] line;
    line = pool[350];
    write_line_of(line, 0, random_line(), 32'hffff_ffff);
    read_line_of(line, 0);
    wait_drained(4000);
    refresh_rate_at_full_credit(4, "before the fab reset");

    @(posedge fab_clk);
    #3.3ns;
    reset_domains(0, 1, 0, 100);
    repeat (200) @(posedge fab_clk);
    read_line_of(line, 1);
    wait_drained(4000);
    check_configuration(0, "200 fab_clk cycles after fab_rst_n alone");
    random_traffic(300, 50, 20, 4);
    wait_drained(20000);

    // Light traffic leaves idle windows for pulled-in REF commands, and a request that comes just after one
    // waits for TRFC.
    phy.refresh_margin = 1000;
    for (int i = 0; i < 200; i++) begin
      random_traffic(1, 50, 20, 4);
      repeat ($urandom_range(0, 40)) @(posedge fab_clk);
    end
    wait_drained(4000);
    $display("ACT after REF: %0d tCK later than TRFC allows, at the closest", phy.refresh_margin);
    if (phy.refresh_margin > 4)
      fail($sformatf("no ACT came within 4 tCK of the end of TRFC after a REF (closest %0d)", phy.refresh_margin));
    refresh_rate_at_full_credit(8, "after the fab reset");
  endtask

  // Read data still arriving for reads discarded by a fab reset is dropped, but every read chosen after the reset
  // must return its own line. A WINDOW of 4 tCK with TRCD 3 lets the first two reads after a PHY update start in
  // consecutive ctl_clk cycles. Nine reads a round move the pair on by one read, so over eight rounds it takes every
  // place in a cycle of eight reads.
  task automatic consecutive_reads_after_fab_reset();
    logic [25:0] base;
    logic [31:0] timing0;
    logic [31:0] timing1;
    int pairs;
    base = {16'd360, 7'd0, 3'd0};
    for (int i = 0; i < 9; i++)
      write_line_of(base + 26'(i), i % 4, random_line(), 32'hffff_ffff);
    wait_drained(4000);

    timing0 = registers[TIMING0[5:2]];
    timing1 = registers[TIMING1[5:2]];
    phy.begin_change();
    register_write(TIMING0, {timing0[31:12], 4'd3, timing0[7:0]});
    register_write(TIMING1, {11'd0, 5'd4, timing1[15:0]});
    wait_config();
    phy.end_change();

    pairs = consecutive_reads;
    for (int round = 0; round < 8; round++) begin
      int round_pairs;
      @(posedge fab_clk);
      #3.3ns;
      reset_domains(0, 1, 0, 100);
      settle_after_reset(1, 0);
      round_pairs = consecutive_reads;
      fork
        phy.request_update(100);
        begin
          @(posedge ctl_clk);
          while (!dfi_phyupd_ack)
            @(posedge ctl_clk);
          for (int i = 0; i < 9; i++)
            read_line_of(base + 26'(i), i % 4);
        end
      join
      wait_drained(4000);
      if (consecutive_reads == round_pairs)
        fail($sformatf("round %0d after a fab reset: no two RD commands in consecutive ctl_clk cycles", round));
    end
    $display("%0d RD commands in the ctl_clk cycle after another RD, over 8 fab resets", consecutive_reads - pairs);

    phy.begin_change();
    register_write(TIMING0, timing0);
    register_write(TIMING1, timing1);
    wait_config();
    phy.end_change();
  endtask

  task automatic test_resets_fab();
    longint refreshes;
    start_controller(TIMING0_CL8, TIMING1_RESET, TIMING2_REFRESH, SCRUB_RESET, 0);
    wait_initialized();
    fab_reset_keeps_timing();
    consecutive_reads_after_fab_reset();

    // A longer tRCD and a short TREFI for the resets in mid-traffic. CL 7 and CWL 5 take effect only at the next
    // initialization, so the DRAM stays at CL 8 and CWL 6 through every fab reset that follows.
    phy.begin_change();
    register_write(TIMING0, {TIMING0_CL8[31:12], 4'hF, 4'd5, 4'd7});
    register_write(TIMING2, {2'b00, 14'd800, 7'd0, 9'd160});
    wait_config();
    phy.end_change();
    reads_in_flight();
    fork
      background_traffic(50, 30);
    join_none
    for (int i = 0; i < 30; i++) begin
      repeat ($urandom_range(100, 300)) @(posedge fab_clk);
      anchor(i % 3, i / 3);
      reset_domains(0, 1, 0, 100);
      settle_after_reset(1, 0);
    end

    // refresh goes on through a long fab reset
    repeat (200) @(posedge fab_clk);
    #3.3ns;
    refreshes = refresh_count;
    reset_domains(0, 1, 0, 4000);
    if (refresh_count < refreshes + 2)
      fail($sformatf("%0d REF commands during a 4 us fab reset, expected at least 2", refresh_count - refreshes));
    settle_after_reset(1, 0);
    stop_traffic();
    wait_drained(20000);
    scrub_across_fab_reset();
    errors_across_fab_reset();
    clears_after_resets(0, 1);
  endtask

  // A scrub that falls due while fab_rst_n is low is chosen in the first cycle after the link hold. The lines
  // scrubbed last are read after the reset, and each read waits for the scrub's merge entry to be released.
  task automatic scrub_across_fab_reset();
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      register_write(SCRUB, 32'd1);
      register_write(CTRL, 32'h3);
      wait_config();
      repeat ($urandom_range(20, 60)) @(posedge fab_clk);
      #3.3ns;
      reset_domains(0, 1, 0, 100);
      // no request is queued, so every ACT after the reset is a scrub's
      fab_reset_guard = 0;
      settle_after_reset(1, 0);
      register_read(SCRUB_ADDR, data);
      read_line_of(data[30:5] - 26'd1, i);
      read_line_of(data[30:5] - 26'd2, i);
      wait_drained(4000);
    end
  endtask

  // status snapshots may lag the error count by this much
  localparam realtime SNAPSHOT_LAG = 60 * FAB_PERIOD;

  // The counts restart on the third or fourth ctl_clk edge after fab_rst_n falls, and the read path finds an
  // error up to six cycles after the last phase of its data. Only data captured within this span of the fall
  // may therefore go either way.
  localparam int RESTART_FIRST_CYCLE = -4;
  localparam int RESTART_LAST_CYCLE = 5;

  task automatic wait_scrub_read(logic [25:0] line);
    longint limit;
    limit = ctl_cycle + 400;
    while (last_read_line != line && ctl_cycle < limit)
      @(posedge ctl_clk);
    if (last_read_line != line)
      fail($sformatf("no scrub read of line 0x%07h", line));
  endtask

  task automatic wait_scrub_activate(logic [25:0] line);
    longint limit;
    limit = ctl_cycle + 400;
    @(posedge ctl_clk);
    while (!(activate_seen && activate_row_bank == {line[25:10], line[2:0]}) && ctl_cycle < limit)
      @(posedge ctl_clk);
    if (ctl_cycle >= limit)
      fail($sformatf("no scrub ACT for line 0x%07h", line));
  endtask

  // scrub errors whose data came back between the count restart and the rise, index 0 for corrected
  int flight_errors [2] = '{0, 0};
  bit logged_valid = 0;
  logic [25:0] logged_line = '0;

  // Every line decoded since the fall is judged by when its data came back. Data captured after the restart
  // span must be counted, also where the RD was issued before the fall, and data captured before it must not.
  // Lines decoded too close to the register read stay for the next round, where they lie before its fall.
  task automatic expect_counts_after_fab_reset(int round, realtime fall_time, realtime rise_time, bit targeted);
    realtime read_time;
    logic [31:0] counts;
    logic [31:0] status;
    int least [2];
    int most [2];
    int flight [2];
    bit logged_settled;

    read_time = $realtime;
    register_read(ERR_COUNT, counts);
    register_read(INT_STATUS, status);

    least = '{0, 0};
    most = '{0, 0};
    flight = '{0, 0};
    logged_settled = 1;
    foreach (decoded_lines[i]) begin
      int field;
      realtime since_fall;
      bit settled;
      if (decoded_lines[i].outcome == CLEAN)
        continue;
      field = decoded_lines[i].outcome == UNCORRECTABLE;
      settled = decoded_lines[i].data_time < read_time - SNAPSHOT_LAG;
      if (field == 1 && settled) begin
        logged_line = decoded_lines[i].line;
        logged_valid = 1;
      end
      else if (field == 1)
        logged_settled = 0;
      since_fall = decoded_lines[i].data_time - fall_time;
      if (since_fall < RESTART_FIRST_CYCLE * CTL_PERIOD)
        continue;
      most[field]++;
      if (since_fall > RESTART_LAST_CYCLE * CTL_PERIOD && settled) begin
        least[field]++;
        if (decoded_lines[i].command_time < rise_time) begin
          flight[field]++;
          $display("scrub read of line 0x%07h in flight: RD %0.1f ns and data %0.1f ns after the fall, %s",
                   decoded_lines[i].line, decoded_lines[i].command_time - fall_time, since_fall, field_name(field));
        end
      end
    end
    while (decoded_lines.size() > 0 && decoded_lines[0].data_time < read_time - SNAPSHOT_LAG)
      void'(decoded_lines.pop_front());
    for (int field = 0; field < 2; field++)
      flight_errors[field] += flight[field];

    $display("fab reset %0d amid scrub errors: ERR_COUNT 0x%08h (CORRECTED %0d to %0d, UNCORRECTABLE %0d to %0d, in flight %0d and %0d), INT_STATUS 0x%0h",
             round, counts, least[0], most[0], least[1], most[1], flight[0], flight[1], status);
    if (least[0] + least[1] == 0)
      fail($sformatf("fab reset %0d: no error found after the count restart, so the counts were not tested", round));
    if (targeted && flight[0] + flight[1] == 0)
      fail($sformatf("fab reset %0d: no scrub read with an error was in flight, so the reset missed its window", round));
    for (int field = 0; field < 2; field++) begin
      int count;
      bit raised;
      count = field == 0 ? counts[15:0] : counts[31:16];
      raised = field == 0 ? status[1] : status[0];
      if (count < least[field] || count > most[field])
        fail($sformatf("fab reset %0d: ERR_COUNT.%s reads %0d, expected %0d (%0d of them in flight at the reset) to %0d",
                       round, field_name(field), count, least[field], flight[field], most[field]));
      if (least[field] > 0 && !raised)
        fail($sformatf("fab reset %0d: INT_STATUS.%s is 0 after %0d errors of its kind found after the count restart",
                       round, field_name(field), least[field]));
      if (most[field] == 0 && raised)
        fail($sformatf("fab reset %0d: INT_STATUS.%s is 1 with no error of its kind since the count restart", round, field_name(field)));
    end
    if (status[2])
      fail($sformatf("fab reset %0d: INT_STATUS.INIT_DONE is 1 after a fab reset alone", round));
    if (fab_irq != |status[1:0])
      fail($sformatf("fab reset %0d: fab_irq is %0d with INT_STATUS 0x%0h and INT_ENABLE 3", round, fab_irq, status));
    if (logged_valid && logged_settled)
      expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, logged_line, 3'b000, 2'd3}, $sformatf("fab reset %0d: last uncorrectable scrub line", round));
  endtask

  // The scrub reads a line every 16 ctl_clk cycles while fab_rst_n falls. In the first eight resets the lines
  // read in the first windows after the release hold errors, so they are found before the first status renewal.
  // The next eight fall 0 to 3 cycles after the ACT of a line with an error, which puts its RD from just before
  // the fall to about 20 ns after it and its data well inside the reset.
  task automatic errors_across_fab_reset();
    read_commands.delete();
    decoded_lines.delete();
    burst_phases = 0;
    burst_outcome = CLEAN;
    flight_errors = '{0, 0};
    logged_valid = 0;
    decode_watch = 1;
    register_write(SCRUB, 32'd1);
    register_write(CTRL, 32'h3);
    wait_config();
    while (read_commands.size() == 0 && decoded_lines.size() == 0)
      @(posedge ctl_clk);

    for (int round = 0; round < 8; round++) begin
      logic [25:0] first;
      logic [25:0] next;
      int offset;
      longint read_cycle;
      realtime fall_time;
      realtime rise_time;

      // single errors in the next five lines, and the fall 0 to 15 cycles after the fourth is read
      wait_scrub_read(last_read_line + 26'd1);
      first = last_read_line + 26'd1;
      for (int k = 0; k < 5; k++)
        inject_error(first + 26'(k), (round + k) % 8, 40'h1 << ((7 * k + round) % 40));
      wait_scrub_read(first + 26'd3);
      repeat ($urandom_range(0, 15)) @(posedge ctl_clk);
      #(($urandom_range(1, 6) + 0.3) * 1ns);
      fall_time = $realtime;
      reset_domains(0, 1, 0, 100);
      fab_reset_guard = 0;
      rise_time = $realtime;
      read_cycle = fab_cycle;

      // No scrub is chosen until the link hold ends, so the next line is known here. Odd rounds make it
      // uncorrectable, and every other even round adds two corrected lines behind it.
      next = last_read_line + 26'd1;
      offset = int'(next - first);
      if (round % 2 == 1) begin
        if (offset < 5) begin
          phy.inject(next, (round + offset) % 8, 40'h1 << ((7 * offset + round + 13) % 40));
          reference.inject(next, (round + offset) % 8, 2);
        end
        else
          inject_error(next, round % 8, 40'h0_0000_0011 << round);
      end
      else if (offset >= 5)
        inject_error(next, round % 8, 40'h1 << (5 * round));
      if (round % 4 == 2) begin
        inject_error(next + 26'd1, 3, 40'h80_0000_0000);
        inject_error(next + 26'd2, 6, 40'h00_0400_0000);
      end

      repeat (4) @(posedge fab_clk);
      register_write(INT_ENABLE, 32'h3);
      read_cycle += $urandom_range(100, 180);
      while (fab_cycle < read_cycle)
        @(posedge fab_clk);
      expect_counts_after_fab_reset(round, fall_time, rise_time, 0);
    end

    // each kind of error with each offset from the ACT, and 100 ns alternating with 0.3 to 2 us
    for (int round = 8; round < 16; round++) begin
      logic [25:0] target;
      bit uncorrectable;
      int length_ns;
      longint read_cycle;
      realtime fall_time;
      realtime rise_time;

      wait_scrub_read(last_read_line + 26'd1);
      target = last_read_line + 26'd2;
      uncorrectable = (round + round / 4) % 2 == 1;
      length_ns = round % 2 == 0 ? 100 : $urandom_range(300, 2000);
      if (uncorrectable)
        inject_error(target, round % 8, 40'h3 << (2 * round - 4));
      else
        inject_error(target, round % 8, 40'h1 << ((3 * round) % 40));

      // corrected lines behind it are found after the rise
      inject_error(target + 26'd1, (round + 3) % 8, 40'h1 << (round + 9));
      inject_error(target + 26'd2, (round + 5) % 8, 40'h1 << (round + 17));

      wait_scrub_activate(target);
      repeat (round % 4) @(posedge ctl_clk);
      #(($urandom_range(1, 6) + 0.3) * 1ns);
      fall_time = $realtime;
      reset_domains(0, 1, 0, length_ns);
      fab_reset_guard = 0;
      rise_time = $realtime;
      read_cycle = fab_cycle;

      repeat (4) @(posedge fab_clk);
      register_write(INT_ENABLE, 32'h3);
      read_cycle += $urandom_range(100, 180);
      while (fab_cycle < read_cycle)
        @(posedge fab_clk);
      expect_counts_after_fab_reset(round, fall_time, rise_time, 1);
    end
    $display("scrub errors in flight at a fab reset: %0d corrected and %0d uncorrectable over 16 resets",
             flight_errors[0], flight_errors[1]);

    register_write(CTRL, 32'h1);
    register_write(SCRUB, SCRUB_RESET);
    register_write(INT_ENABLE, 32'h7);
    wait_config();
    decode_watch = 0;
  endtask

  task automatic test_resets_all();
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    fork
      background_traffic(50, 20);
    join_none

    // io alone, at its minimum length
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(20, 200)) @(posedge fab_clk);
      #(($urandom_range(1, 9) + 0.3) * 1ns);
      reset_domains(0, 0, 1, 50);
    end

    // all three together, at the minimum length
    repeat ($urandom_range(100, 300)) @(posedge fab_clk);
    offered_when_reset();
    reset_domains(1, 1, 1, 100);
    settle_after_reset(1, 1);

    // Overlapping resets from random states. Each overlap holds at least three fab_clk edges, enough for the
    // ctl reset to pass its synchronizer and clear the configuration registers.
    for (int i = 0; i < 6; i++) begin
      int lead;
      repeat ($urandom_range(100, 400)) @(posedge fab_clk);
      #(($urandom_range(1, 9) + 0.3) * 1ns);
      lead = $urandom_range(5, 60);
      $display("%0.1f ns: overlapping fab and ctl resets, %0d ns together", $realtime, 100 - lead);
      fab_rst_n = 0;
      fab_reset_guard = 1;
      #(lead * 1ns);
      ctl_rst_n = 0;
      #((100 - lead) * 1ns);
      fab_rst_n = 1;
      #($urandom_range(5, 60) * 1ns);
      ctl_rst_n = 1;
      settle_after_reset(1, 1);
    end
    stop_traffic();
    wait_drained(20000);
    clears_after_resets(1, 1);
  endtask

  // test mode with scan_en at 0, every domain on scan_clk

  task automatic test_testmode();
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    check_reset_value(ID, 32'h4B44_0101, "ID in test mode");
    for (int i = 0; i < 8; i++)
      write_line_of(pool[i], i % 4, random_line(), i % 3 == 0 ? random_strobe() : 32'hffff_ffff);
    for (int i = 0; i < 8; i++)
      read_line_of(pool[i], i % 4);
    wait_drained(4000);

    register_write(ERR_COUNT, 0);
    reference.corrected_lines = 0;
    reference.uncorrectable_lines = 0;
    inject_error(pool[2], 3, 40'h00_0000_0800);
    inject_error(pool[5], 6, 40'h00_0000_0022);
    read_line_of(pool[2], 0);
    read_line_of(pool[5], 1);
    expect_counts_soon("errors in test mode");
    wait_drained(4000);

    random_traffic(300, 50, 30, 4);
    wait_drained(20000);
  endtask

  // run control

  initial begin
    int read_latency;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_mode = test_name == "testmode";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < POOL; i++)
      pool[i] = {16'($urandom_range(1, 255)), 7'($urandom), 3'(i)};
    read_latency = default_read_latency(test_name);
    void'($value$plusargs("rdlat=%d", read_latency));
    phy.read_latency = read_latency;
    $display("test %s seed %0d tphy_rdlat %0d phases", test_name, seed, read_latency);

    // the resets fall at 0.1 ns so that every flop sees an asynchronous assertion
    #0.1;
    ctl_rst_n = 0;
    fab_rst_n = 0;
    io_rst_n = 0;
    #120 io_rst_n = 1;
    #10 fab_rst_n = 1;
    #17 ctl_rst_n = 1;
    repeat (4) @(posedge fab_clk);

    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    int total;
    repeat (20) @(posedge ctl_clk);
    total = errors + phy_errors + reference.error_count;
    $display("checked %0d read lines and %0d DRAM writes, %0d scrub write-backs, %0d REF commands",
             reference.reads_checked, reference.writes_checked, reference.scrub_writes, refresh_count);
    $display("%0d PHY updates, %0d controller updates acknowledged and %0d ended by tRFC",
             phy.updates_done, phy.ctrlupd_acknowledged, phy.ctrlupd_timeouts);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // the regs run counts each kind of error past saturation, which takes over 5 ms
  initial begin
    #1ns;
    #((test_name == "regs" ? REGS_WATCHDOG_NS : WATCHDOG_NS) * 1ns - 1ns);
    fail($sformatf("watchdog expired with %0d reads and %0d writes outstanding, %0d requests waiting, request offered %0d, ready %0d",
                   reference.outstanding_reads(), reference.outstanding_writes(), request_queue.size(), offering, fab_req_ready));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

