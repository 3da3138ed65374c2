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

  // a read cut off by a ctl reset may still be answered, but only within this many fab_clk cycles of the fourth edge
  localparam int CUT_OFF_CYCLES = 12;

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
    expected = {16'(reference.uncorrectable_lines), 16'(reference.corrected_lines)};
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
    expect_register(ERR_COUNT, 32'hffff_ffff, 0, "any write clears the counts");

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
    start_controller(TIMING0_RESET, {11'd0, 5'd24, 2'd0, 6'd20, 4'd4, 4'd4}, {2'b00, 14'd400, 7'd0, 9'd40}, SCRUB_RESET, 32'h4);
    wait_initialized();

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
    check_reset_value(ID, 32'h4B44_0100, "ID");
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
    check_reset_value(ID, 32'h4B44_0100, "ID after a write");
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

    // normal operation with back-pressure, gaps and updates
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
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
  endtask

  // resets

  task automatic settle_after_reset(bit fab_reset, bit ctl_reset);
    @(posedge fab_clk);
    accept_deadline = fab_cycle + 8;
    if (fab_reset) begin
      repeat (10) @(posedge fab_clk);
      check_reset_value(CTRL, 0, "CTRL after fab_rst_n");
      phy.begin_change();
      phy.set_register(INIT, INIT_RESET);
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
      fab_reset_timing();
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

  // timing registers return to their reset values, and windows may run with either set until the bench writes them
  // again. TIMING2 is left as it was, because the refresh rules span the reset.
  function automatic void fab_reset_timing();
    phy.begin_change();
    phy.set_register(TIMING0, TIMING0_RESET);
    phy.set_register(TIMING1, TIMING1_RESET);
    phy.restart_refresh_rate(TIMING2_RESET[29:16]);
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
    short_refresh_across_ctl_reset();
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

  task automatic test_resets_fab();
    longint refreshes;
    start_controller(32'h8414_7F67, TIMING1_RESET, {2'b00, 14'd800, 7'd0, 9'd139}, SCRUB_RESET, 0);
    wait_initialized();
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

    // overlapping resets from random states
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(100, 400)) @(posedge fab_clk);
      #(($urandom_range(1, 9) + 0.3) * 1ns);
      $display("%0.1f ns: overlapping fab and ctl resets", $realtime);
      fab_rst_n = 0;
      fab_reset_guard = 1;
      fab_reset_timing();
      #($urandom_range(5, 60) * 1ns);
      ctl_rst_n = 0;
      #100ns;
      fab_rst_n = 1;
      #($urandom_range(5, 60) * 1ns);
      ctl_rst_n = 1;
      settle_after_reset(1, 1);
    end
    stop_traffic();
    wait_drained(20000);
  endtask

  // test mode with scan_en at 0, every domain on scan_clk

  task automatic test_testmode();
    start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
    wait_initialized();
    check_reset_value(ID, 32'h4B44_0100, "ID in test mode");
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

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog expired with %0d reads and %0d writes outstanding, %0d requests waiting, request offered %0d, ready %0d",
                   reference.outstanding_reads(), reference.outstanding_writes(), request_queue.size(), offering, fab_req_ready));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

