module dmc_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_reset,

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

  output logic [191:0] config_fab,
  output logic         config_write,
  input  logic         config_busy,

  input  logic [127:0] status_fab,
  input  logic         status_update,

  output logic         fab_irq
);

  localparam logic [31:0] ID_VALUE = 32'h4B44_0101;

  // register word indices
  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CTRL       = 10'd1;
  localparam logic [9:0] WORD_STATUS     = 10'd2;
  localparam logic [9:0] WORD_TIMING0    = 10'd3;
  localparam logic [9:0] WORD_TIMING1    = 10'd4;
  localparam logic [9:0] WORD_TIMING2    = 10'd5;
  localparam logic [9:0] WORD_INIT       = 10'd6;
  localparam logic [9:0] WORD_SCRUB      = 10'd7;
  localparam logic [9:0] WORD_SCRUB_ADDR = 10'd8;
  localparam logic [9:0] WORD_ERR_COUNT  = 10'd9;
  localparam logic [9:0] WORD_ERR_ADDR   = 10'd10;
  localparam logic [9:0] WORD_INT_STATUS = 10'd11;
  localparam logic [9:0] WORD_INT_ENABLE = 10'd12;

  // writable fields
  localparam logic [31:0] CTRL_FIELDS    = 32'h0000_0007;
  localparam logic [31:0] TIMING0_FIELDS = 32'hFF3F_FFFF;
  localparam logic [31:0] TIMING1_FIELDS = 32'h001F_3FFF;
  localparam logic [31:0] TIMING2_FIELDS = 32'h3FFF_01FF;
  localparam logic [31:0] INIT_FIELDS    = 32'h03FF_03FF;
  localparam logic [31:0] SCRUB_FIELDS   = 32'h0000_FFFF;

  // reset values, DDR3-1066F with 4 Gb devices
  localparam logic [31:0] TIMING0_RESET = 32'h8414_7767;
  localparam logic [31:0] TIMING1_RESET = 32'h000B_1444;
  localparam logic [31:0] TIMING2_RESET = 32'h1040_008B;
  localparam logic [31:0] INIT_RESET    = 32'h0105_0069;
  localparam logic [31:0] SCRUB_RESET   = 32'h0000_1000;

  logic [31:0] ctrl;
  logic [31:0] timing0;
  logic [31:0] timing1;
  logic [31:0] timing2;
  logic [31:0] init;
  logic [31:0] scrub;
  logic [2:0]  int_status;
  logic [2:0]  int_enable;
  logic [15:0] count_corrected;
  logic [15:0] count_uncorrectable;
  logic [15:0] base_corrected;
  logic [15:0] base_uncorrectable;
  logic        init_done_seen;

  // address phase
  logic       address_phase;
  logic [9:0] address_word;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_error;
  logic [3:0] address_lanes;

  assign address_phase     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word      = ahb_haddr[11:2];
  assign address_mapped    = (address_word <= WORD_INT_ENABLE);
  assign address_read_only = (address_word == WORD_ID) | (address_word == WORD_STATUS) |
                             (address_word == WORD_SCRUB_ADDR) | (address_word == WORD_ERR_ADDR);
  assign address_error     = !address_mapped | (ahb_hwrite & address_read_only);

  always_comb begin
    case (ahb_hsize)
      3'd0:    address_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  // data phase of a write
  logic       write_active;
  logic       config_write_active;
  logic       config_clear;
  logic [9:0] write_word;
  logic [3:0] write_lanes;
  logic       error_first_cycle;

  logic [31:0] write_mask;
  logic [31:0] write_value;

  assign write_mask  = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};
  assign write_value = ahb_hwdata & write_mask;

  function automatic logic [31:0] merged(input logic [31:0] current, input logic [31:0] fields,
                                         input logic [31:0] mask, input logic [31:0] value);
    return ((current & ~mask) | value) & fields;
  endfunction

  // status events
  logic [15:0] delta_corrected;
  logic [15:0] delta_uncorrectable;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        event_init_done;
  logic [16:0] sum_corrected;
  logic [16:0] sum_uncorrectable;

  assign delta_corrected     = status_fab[111:96] - base_corrected;
  assign delta_uncorrectable = status_fab[127:112] - base_uncorrectable;
  assign event_corrected     = status_update & (delta_corrected != 16'd0);
  assign event_uncorrectable = status_update & (delta_uncorrectable != 16'd0);
  assign event_init_done     = status_update & status_fab[0] & !status_fab[7] & !init_done_seen;

  // register next state, also read so that a read right after a write sees the write
  logic        write_config;
  logic [31:0] ctrl_next;
  logic [31:0] timing0_next;
  logic [31:0] timing1_next;
  logic [31:0] timing2_next;
  logic [31:0] init_next;
  logic [31:0] scrub_next;
  logic [2:0]  int_status_next;
  logic [2:0]  int_enable_next;
  logic [15:0] count_corrected_next;
  logic [15:0] count_uncorrectable_next;

  always_comb begin
    ctrl_next       = ctrl;
    timing0_next    = timing0;
    timing1_next    = timing1;
    timing2_next    = timing2;
    init_next       = init;
    scrub_next      = scrub;
    int_enable_next = int_enable;
    int_status_next = int_status;

    if (config_write_active) begin
      case (write_word)
        WORD_CTRL:    ctrl_next    = merged(ctrl, CTRL_FIELDS, write_mask, write_value);
        WORD_TIMING0: timing0_next = merged(timing0, TIMING0_FIELDS, write_mask, write_value);
        WORD_TIMING1: timing1_next = merged(timing1, TIMING1_FIELDS, write_mask, write_value);
        WORD_TIMING2: timing2_next = merged(timing2, TIMING2_FIELDS, write_mask, write_value);
        WORD_INIT:    init_next    = merged(init, INIT_FIELDS, write_mask, write_value);
        WORD_SCRUB:   scrub_next   = merged(scrub, SCRUB_FIELDS, write_mask, write_value);
        default: ;
      endcase
    end

    if (write_active) begin
      case (write_word)
        WORD_INT_ENABLE: int_enable_next = write_value[2:0] | (int_enable & ~write_mask[2:0]);
        WORD_INT_STATUS: int_status_next = int_status & ~write_value[2:0];
        default: ;
      endcase
    end

    // a write clears each count whose bytes it writes, events on the same edge still count
    count_corrected_next     = count_corrected;
    count_uncorrectable_next = count_uncorrectable;
    if (write_active && (write_word == WORD_ERR_COUNT) && (write_lanes[0] || write_lanes[1])) begin
      count_corrected_next = 16'd0;
    end
    if (write_active && (write_word == WORD_ERR_COUNT) && (write_lanes[2] || write_lanes[3])) begin
      count_uncorrectable_next = 16'd0;
    end
    sum_corrected     = {1'b0, count_corrected_next} + {1'b0, delta_corrected};
    sum_uncorrectable = {1'b0, count_uncorrectable_next} + {1'b0, delta_uncorrectable};
    if (status_update) begin
      count_corrected_next     = sum_corrected[16] ? 16'hFFFF : sum_corrected[15:0];
      count_uncorrectable_next = sum_uncorrectable[16] ? 16'hFFFF : sum_uncorrectable[15:0];
    end

    int_status_next = int_status_next | {event_init_done, event_corrected, event_uncorrectable};
  end

  assign write_config = write_active &
                        ((write_word == WORD_CTRL) | (write_word == WORD_TIMING0) | (write_word == WORD_TIMING1) |
                         (write_word == WORD_TIMING2) | (write_word == WORD_INIT) | (write_word == WORD_SCRUB));

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CTRL:       read_value = ctrl_next;
      WORD_STATUS:     read_value = {15'd0, status_fab[6], 3'd0, status_fab[5:1], 6'd0,
                                     config_busy | config_write | write_config, status_fab[0]};
      WORD_TIMING0:    read_value = timing0_next;
      WORD_TIMING1:    read_value = timing1_next;
      WORD_TIMING2:    read_value = timing2_next;
      WORD_INIT:       read_value = init_next;
      WORD_SCRUB:      read_value = scrub_next;
      WORD_SCRUB_ADDR: read_value = {1'b0, status_fab[57:32], 5'd0};
      WORD_ERR_COUNT:  read_value = {count_uncorrectable_next, count_corrected_next};
      WORD_ERR_ADDR:   read_value = {1'b0, status_fab[89:64], 3'd0, status_fab[91:90]};
      WORD_INT_STATUS: read_value = {29'd0, int_status_next};
      WORD_INT_ENABLE: read_value = {29'd0, int_enable_next};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata          <= '0;
      ahb_hreadyout       <= 1'b1;
      ahb_hresp           <= 1'b0;
      write_active        <= 1'b0;
      error_first_cycle   <= 1'b0;
      int_status          <= '0;
      int_enable          <= '0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      base_corrected      <= '0;
      base_uncorrectable  <= '0;
      init_done_seen      <= 1'b0;
      config_write        <= 1'b0;
      fab_irq             <= 1'b0;
    end else begin

      // transfer response
      write_active       <= address_phase & ahb_hwrite & !address_error;
      error_first_cycle  <= address_phase & address_error;
      ahb_hreadyout      <= !(address_phase & address_error);
      ahb_hresp          <= (address_phase & address_error) | error_first_cycle;
      if (address_phase && !ahb_hwrite) begin
        ahb_hrdata <= address_error ? 32'd0 : read_value;
      end

      // registers
      int_status          <= int_status_next;
      int_enable          <= int_enable_next;
      count_corrected     <= count_corrected_next;
      count_uncorrectable <= count_uncorrectable_next;
      config_write        <= write_config;
      fab_irq             <= |(int_status_next & int_enable_next);

      // status events
      if (status_update) begin
        base_corrected     <= status_fab[111:96];
        base_uncorrectable <= status_fab[127:112];
        init_done_seen     <= status_fab[0];
      end
    end
  end

  // CTRL, TIMING0 to TIMING2, INIT and SCRUB keep their values across a fab reset alone, so that the
  // copy sent after it keeps the timing that the DRAM runs with. They return to their reset values on
  // the edge after each fab_clk edge at which the fab reset and the synchronized ctl reset are both in
  // force. That decision is taken by config_clear, one flop without reset, so that all their bits follow
  // one settled select even when the fab reset falls just ahead of an edge; config_write_active samples
  // the fab reset in the same way. The fab reset reaches their inputs only through these two flops.
  always_ff @(posedge clk) begin
    config_clear        <= !rst_n & ctl_reset;
    config_write_active <= address_phase & ahb_hwrite & !address_error & rst_n;
    write_word          <= address_word;
    write_lanes         <= address_lanes;
    if (config_clear) begin
      ctrl    <= '0;
      timing0 <= TIMING0_RESET;
      timing1 <= TIMING1_RESET;
      timing2 <= TIMING2_RESET;
      init    <= INIT_RESET;
      scrub   <= SCRUB_RESET;
    end else begin
      ctrl    <= ctrl_next;
      timing0 <= timing0_next;
      timing1 <= timing1_next;
      timing2 <= timing2_next;
      init    <= init_next;
      scrub   <= scrub_next;
    end
  end

  assign config_fab = {scrub, init, timing2, timing1, timing0, ctrl};

endmodule
