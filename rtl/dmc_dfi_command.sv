module dmc_dfi_command (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_valid,
  input  logic        config_start,
  input  logic        config_ctrlupd_enable,
  input  logic [3:0]  config_cl,
  input  logic [3:0]  config_cwl,
  input  logic [3:0]  config_twr,
  input  logic [8:0]  config_trfc,
  input  logic [9:0]  config_reset_wait,
  input  logic [9:0]  config_cke_wait,
  input  logic [3:0]  timing_cl,
  input  logic [3:0]  timing_trcd,

  input  logic        window_valid,
  input  logic        window_refresh,
  input  logic        window_write,
  input  logic [1:0]  window_start,
  input  logic [25:0] window_line,

  output logic        init_done,
  output logic [3:0]  mode_cl,
  output logic [3:0]  mode_cwl,
  output logic [4:0]  mode_write_recovery,
  output logic        ctrlupd_busy,

  output logic [63:0] dfi_address,
  output logic [11:0] dfi_bank,
  output logic [3:0]  dfi_ras_n,
  output logic [3:0]  dfi_cas_n,
  output logic [3:0]  dfi_we_n,
  output logic [3:0]  dfi_cs_n,
  output logic [3:0]  dfi_cke,
  output logic [3:0]  dfi_reset_n,
  output logic [3:0]  dfi_rddata_en,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic        dfi_ctrlupd_req,
  input  logic        dfi_ctrlupd_ack
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP       = 4'b1111;
  localparam logic [3:0] COMMAND_ACTIVATE  = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;
  localparam logic [3:0] COMMAND_ZQ        = 4'b0110;

  localparam logic [3:0] INIT_WAIT_CONFIG  = 4'd0;
  localparam logic [3:0] INIT_PHY          = 4'd1;
  localparam logic [3:0] INIT_RESET        = 4'd2;
  localparam logic [3:0] INIT_CKE          = 4'd3;
  localparam logic [3:0] INIT_XPR          = 4'd4;
  localparam logic [3:0] INIT_MODE2        = 4'd5;
  localparam logic [3:0] INIT_MODE3        = 4'd6;
  localparam logic [3:0] INIT_MODE1        = 4'd7;
  localparam logic [3:0] INIT_MODE0        = 4'd8;
  localparam logic [3:0] INIT_MOD          = 4'd9;
  localparam logic [3:0] INIT_ZQ           = 4'd10;
  localparam logic [3:0] INIT_DONE         = 4'd11;

  // DFI inputs go straight into flops
  logic init_complete_reg;
  logic ctrlupd_ack_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete_reg <= 1'b0;
      ctrlupd_ack_reg   <= 1'b0;
    end else begin
      init_complete_reg <= dfi_init_complete;
      ctrlupd_ack_reg   <= dfi_ctrlupd_ack;
    end
  end

  // command slots, times in DRAM clocks from phase 0 of the next DFI cycle
  logic [1:0]       slot_act_valid;
  logic [1:0][4:0]  slot_act_time;
  logic [1:0]       slot_cas_valid;
  logic [1:0][4:0]  slot_cas_time;
  logic [1:0]       slot_refresh;
  logic [1:0]       slot_write;
  logic [1:0][25:0] slot_line;
  logic             slot_free_index;

  logic [4:0] new_act_time;
  logic [4:0] new_cas_time;
  logic       window_read;

  assign window_read     = !window_refresh & !window_write;
  assign new_act_time    = 5'(window_start) + (window_read ? 5'd3 : 5'd0);
  assign new_cas_time    = new_act_time + 5'(timing_trcd);
  // a slot whose last command leaves in this cycle counts as free
  assign slot_free_index = (slot_act_valid[0] & (slot_act_time[0] >= 5'd4))
                         | (slot_cas_valid[0] & (slot_cas_time[0] >= 5'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_act_valid <= '0;
      slot_act_time  <= '0;
      slot_cas_valid <= '0;
      slot_cas_time  <= '0;
      slot_refresh   <= '0;
      slot_write     <= '0;
      slot_line      <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (slot_act_time[k] < 5'd4) begin
          slot_act_valid[k] <= 1'b0;
        end else begin
          slot_act_time[k] <= slot_act_time[k] - 5'd4;
        end
        if (slot_cas_time[k] < 5'd4) begin
          slot_cas_valid[k] <= 1'b0;
        end else begin
          slot_cas_time[k] <= slot_cas_time[k] - 5'd4;
        end
      end

      if (window_valid) begin
        slot_act_valid[slot_free_index] <= 1'b1;
        slot_act_time[slot_free_index]  <= new_act_time;
        slot_cas_valid[slot_free_index] <= !window_refresh;
        slot_cas_time[slot_free_index]  <= new_cas_time;
        slot_refresh[slot_free_index]   <= window_refresh;
        slot_write[slot_free_index]     <= window_write;
        slot_line[slot_free_index]      <= window_line;
      end
    end
  end

  // read data enable, one bit for each future DRAM clock
  logic [39:0] rddata_pending;
  logic [39:0] rddata_mask;
  logic [5:0]  rddata_first;

  always_comb begin
    rddata_first = 6'(new_cas_time) + 6'(timing_cl);
    rddata_mask  = 40'd0;
    if (window_valid & window_read) begin
      rddata_mask = 40'hF << rddata_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rddata_pending <= '0;
      dfi_rddata_en  <= 4'd0;
    end else begin
      rddata_pending <= (rddata_pending >> 4) | rddata_mask;
      dfi_rddata_en  <= rddata_pending[3:0];
    end
  end

  // mode register values, with TWR rounded up to a coded write recovery
  logic [2:0]  write_recovery_code;
  logic [4:0]  write_recovery;
  logic [15:0] mode0;
  logic [15:0] mode2;

  always_comb begin
    if (config_twr <= 4'd5) begin
      write_recovery_code = 3'd1;
      write_recovery      = 5'd5;
    end else if (config_twr <= 4'd8) begin
      write_recovery_code = 3'(config_twr - 4'd4);
      write_recovery      = 5'(config_twr);
    end else if (config_twr <= 4'd10) begin
      write_recovery_code = 3'd5;
      write_recovery      = 5'd10;
    end else if (config_twr <= 4'd12) begin
      write_recovery_code = 3'd6;
      write_recovery      = 5'd12;
    end else if (config_twr <= 4'd14) begin
      write_recovery_code = 3'd7;
      write_recovery      = 5'd14;
    end else begin
      write_recovery_code = 3'd0;
      write_recovery      = 5'd16;
    end

    mode0 = {4'b0000, write_recovery_code, 1'b1, 1'b0, 3'(config_cl - 4'd4), 4'b0000};
    mode2 = {10'd0, 3'(config_cwl - 4'd5), 3'b000};
  end

  // initialization sequence
  logic [3:0]  init_state;
  logic [17:0] init_timer;
  logic        init_command;
  logic [3:0]  init_code;
  logic [15:0] init_address;
  logic [2:0]  init_bank;
  logic        reset_released;
  logic        cke_enabled;
  logic [7:0]  xpr_cycles;

  assign xpr_cycles = 8'((10'(config_trfc) + 10'd13) >> 2);

  function automatic logic [17:0] wait_cycles(input logic [17:0] cycles);
    return (cycles == 18'd0) ? 18'd0 : cycles - 18'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state     <= INIT_WAIT_CONFIG;
      init_timer     <= 18'd0;
      dfi_init_start <= 1'b0;
      reset_released <= 1'b0;
      cke_enabled    <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      if (init_timer != 18'd0) begin
        init_timer <= init_timer - 18'd1;
      end

      case (init_state)
        INIT_WAIT_CONFIG: begin
          if (config_valid & config_start) begin
            dfi_init_start <= 1'b1;
            init_state     <= INIT_PHY;
          end
        end
        INIT_PHY: begin
          if (init_complete_reg) begin
            dfi_init_start <= 1'b0;
            init_timer     <= wait_cycles({config_reset_wait, 8'd0});
            init_state     <= INIT_RESET;
          end
        end
        INIT_RESET: begin
          if (init_timer == 18'd0) begin
            reset_released <= 1'b1;
            init_timer     <= wait_cycles({config_cke_wait, 8'd0});
            init_state     <= INIT_CKE;
          end
        end
        INIT_CKE: begin
          if (init_timer == 18'd0) begin
            cke_enabled <= 1'b1;
            init_timer  <= wait_cycles(18'(xpr_cycles));
            init_state  <= INIT_XPR;
          end
        end
        INIT_XPR: begin
          if (init_timer == 18'd0) begin
            init_state <= INIT_MODE2;
          end
        end
        INIT_MODE2: begin
          init_state <= INIT_MODE3;
        end
        INIT_MODE3: begin
          init_state <= INIT_MODE1;
        end
        INIT_MODE1: begin
          init_state <= INIT_MODE0;
        end
        INIT_MODE0: begin
          init_timer <= 18'd2;
          init_state <= INIT_MOD;
        end
        INIT_MOD: begin
          if (init_timer == 18'd0) begin
            init_timer <= 18'd127;
            init_state <= INIT_ZQ;
          end
        end
        INIT_ZQ: begin
          if (init_timer == 18'd0) begin
            init_done  <= 1'b1;
            init_state <= INIT_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The DRAM keeps the latencies of its mode registers until it is initialized again, so the
  // command and data timing use the values written into MR0 and MR2, not the later copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_cl             <= 4'd7;
      mode_cwl            <= 4'd6;
      mode_write_recovery <= 5'd8;
    end else begin
      if (init_state == INIT_MODE2) begin
        mode_cwl <= config_cwl;
      end
      if (init_state == INIT_MODE0) begin
        mode_cl             <= config_cl;
        mode_write_recovery <= write_recovery;
      end
    end
  end

  // MRS and ZQCL go out on phase 0 in the cycle after their state is entered
  always_comb begin
    init_command = 1'b1;
    init_code    = COMMAND_MODE;
    init_address = 16'd0;
    init_bank    = 3'd0;
    case (init_state)
      INIT_MODE2: begin
        init_address = mode2;
        init_bank    = 3'd2;
      end
      INIT_MODE3: begin
        init_bank = 3'd3;
      end
      INIT_MODE1: begin
        init_address = 16'h0004;
        init_bank    = 3'd1;
      end
      INIT_MODE0: begin
        init_address = mode0;
      end
      INIT_MOD: begin
        init_command = (init_timer == 18'd0);
        init_code    = COMMAND_ZQ;
        init_address = 16'h0400;
      end
      default: begin
        init_command = 1'b0;
      end
    endcase
  end

  // phase placement into the DFI output registers
  logic [3:0][15:0] next_address;
  logic [3:0][2:0]  next_bank;
  logic [3:0][3:0]  next_code;
  logic             refresh_issued;

  always_comb begin
    next_address   = '0;
    next_bank      = '0;
    next_code      = {4{COMMAND_NOP}};
    refresh_issued = 1'b0;

    for (int k = 0; k < 2; k++) begin
      if (slot_act_valid[k] & (slot_act_time[k] < 5'd4)) begin
        if (slot_refresh[k]) begin
          next_code[slot_act_time[k][1:0]] = COMMAND_REFRESH;
          refresh_issued = 1'b1;
        end else begin
          next_code[slot_act_time[k][1:0]]    = COMMAND_ACTIVATE;
          next_address[slot_act_time[k][1:0]] = slot_line[k][25:10];
          next_bank[slot_act_time[k][1:0]]    = slot_line[k][2:0];
        end
      end
      if (slot_cas_valid[k] & (slot_cas_time[k] < 5'd4)) begin
        next_code[slot_cas_time[k][1:0]]    = slot_write[k] ? COMMAND_WRITE : COMMAND_READ;
        next_address[slot_cas_time[k][1:0]] = {3'b000, 1'b1, 1'b0, 1'b1, slot_line[k][9:3], 3'b000};
        next_bank[slot_cas_time[k][1:0]]    = slot_line[k][2:0];
      end
    end

    if (init_command) begin
      next_code[0]    = init_code;
      next_address[0] = init_address;
      next_bank[0]    = init_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_address <= '0;
      dfi_bank    <= '0;
      dfi_cs_n    <= 4'hF;
      dfi_ras_n   <= 4'hF;
      dfi_cas_n   <= 4'hF;
      dfi_we_n    <= 4'hF;
      dfi_cke     <= 4'h0;
      dfi_reset_n <= 4'h0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        dfi_address[16 * p +: 16] <= next_address[p];
        dfi_bank[3 * p +: 3]      <= next_bank[p];
        dfi_cs_n[p]               <= next_code[p][3];
        dfi_ras_n[p]              <= next_code[p][2];
        dfi_cas_n[p]              <= next_code[p][1];
        dfi_we_n[p]               <= next_code[p][0];
      end
      dfi_cke     <= {4{cke_enabled}};
      dfi_reset_n <= {4{reset_released}};
    end
  end

  // controller update after each REF, held for tRFC at most
  logic [7:0] ctrlupd_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_ctrlupd_req <= 1'b0;
      ctrlupd_timer   <= 8'd0;
    end else if (refresh_issued & config_ctrlupd_enable) begin
      dfi_ctrlupd_req <= 1'b1;
      ctrlupd_timer   <= 8'((10'(config_trfc) + 10'd3) >> 2);
    end else if (dfi_ctrlupd_req) begin
      ctrlupd_timer <= ctrlupd_timer - 8'd1;
      if (ctrlupd_ack_reg | (ctrlupd_timer <= 8'd1)) begin
        dfi_ctrlupd_req <= 1'b0;
      end
    end
  end

  assign ctrlupd_busy = dfi_ctrlupd_req | ctrlupd_ack_reg;

endmodule
