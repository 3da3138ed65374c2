module dmc_config_sync (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_link_hold,
  input  logic         ctl_link_hold,
  input  logic [191:0] config_fab,
  input  logic         config_write,
  output logic         config_busy,
  output logic [127:0] status_fab,
  output logic         status_update,

  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  output logic [191:0] config_ctl,
  output logic         config_valid,
  output logic         config_pending,
  input  logic         config_apply_ok,
  input  logic [127:0] status_ctl
);

  // register reset values: SCRUB, INIT, TIMING2, TIMING1, TIMING0, CTRL
  localparam logic [191:0] CONFIG_RESET = {32'h0000_1000, 32'h0105_0069, 32'h1040_008B,
                                           32'h000B_1444, 32'h8414_7767, 32'h0000_0000};

  // configuration copy, fab side
  logic         config_request;
  logic         config_acknowledge_fab;
  logic         config_wanted;
  logic         config_open;
  logic         config_start;
  logic         config_load;
  logic [191:0] config_shadow;

  assign config_open  = (config_request != config_acknowledge_fab) | config_load;
  assign config_start = config_wanted & !config_open & !fab_link_hold;

  // The shadow has no reset, so that a fab reset never changes it under a ctl capture. Its load enable
  // is a flop of its own, which a fab reset holds at 0, because an enable decoded from flops that the
  // reset changes at different times can pulse as the reset falls.
  always_ff @(posedge fab_clk) begin
    if (config_load) begin
      config_shadow <= config_fab;
    end
  end

  // The request toggle is cleared while the link is held, since the ctl side's acknowledge is cleared by its
  // own reset, and a request left at 1 would apply the copy sent before that reset.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      config_load    <= 1'b0;
      config_request <= 1'b0;
      config_wanted  <= 1'b1;
      config_busy    <= 1'b1;
    end else begin
      config_load    <= config_start;
      config_request <= !fab_link_hold & (config_request ^ config_load);
      config_wanted  <= (config_wanted & !config_start) | config_write | fab_link_hold;
      config_busy    <= (config_wanted & !config_start) | config_write | fab_link_hold | config_start |
                        ((config_request ^ config_load) != config_acknowledge_fab);
    end
  end

  // configuration copy, ctl side
  logic config_request_ctl;
  logic config_acknowledge;
  logic config_apply;

  // One stage deeper than the reset synchronizer, so that a request cleared by a fab reset never
  // arrives ahead of ctl_link_hold. While the link is held no copy is applied and the acknowledge
  // follows the cleared request, so that only the copy sent after the reset is applied.
  dmc_sync #(.STAGES(3)) u_config_request_sync (
    .clk      (ctl_clk),
    .rst_n    (ctl_rst_n),
    .async_in (config_request),
    .sync_out (config_request_ctl)
  );

  assign config_apply = (config_request_ctl != config_acknowledge) & (config_apply_ok | !config_valid) & !ctl_link_hold;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      config_acknowledge <= 1'b0;
      config_ctl         <= CONFIG_RESET;
      config_valid       <= 1'b0;
      config_pending     <= 1'b0;
    end else begin
      if (ctl_link_hold) begin
        config_acknowledge <= 1'b0;
      end else if (config_apply) begin
        config_acknowledge <= config_request_ctl;
        config_ctl         <= config_shadow;
        config_valid       <= 1'b1;
      end
      config_pending <= (config_request_ctl != config_acknowledge) & !config_apply & !ctl_link_hold;
    end
  end

  dmc_sync u_config_acknowledge_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_fab)
  );

  // status snapshot, ctl side
  logic         status_request_ctl;
  logic         status_acknowledge;
  logic         status_load;
  logic [127:0] status_shadow;

  // no reset here either, so that a ctl reset never changes the shadow under a fab capture, and a load
  // enable of its own for the same reason as the configuration shadow's
  always_ff @(posedge ctl_clk) begin
    if (status_load) begin
      status_shadow <= status_ctl;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      status_load        <= 1'b0;
      status_acknowledge <= 1'b0;
    end else begin
      status_load        <= (status_request_ctl != status_acknowledge) & !status_load;
      status_acknowledge <= status_acknowledge ^ status_load;
    end
  end

  // status snapshot, fab side
  logic        status_request;
  logic        status_acknowledge_fab;
  logic        status_waiting;
  logic [3:0]  status_timer;
  logic        status_arrived;
  logic        count_capture;
  logic [15:0] corrected_raw;
  logic [15:0] uncorrectable_raw;
  logic [15:0] corrected_offset;
  logic [15:0] uncorrectable_offset;
  logic [15:0] corrected_next;
  logic [15:0] uncorrectable_next;

  dmc_sync u_status_request_sync (
    .clk      (ctl_clk),
    .rst_n    (ctl_rst_n),
    .async_in (status_request),
    .sync_out (status_request_ctl)
  );

  // one stage deeper than the reset synchronizer, so that an acknowledge cleared by a ctl reset never
  // arrives ahead of fab_link_hold
  dmc_sync #(.STAGES(3)) u_status_acknowledge_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_fab)
  );

  assign status_arrived = status_waiting & (status_acknowledge_fab == status_request);

  // The ctl counts restart at 0 with a ctl reset and with the ctl side's view of a fab reset, and
  // both hold the link. The offset follows status_fab while the link is held, so that the counts run on
  // from their value at the reset and every error counted after the restart is added.
  assign corrected_next     = count_capture ? corrected_raw + corrected_offset : status_fab[111:96];
  assign uncorrectable_next = count_capture ? uncorrectable_raw + uncorrectable_offset : status_fab[127:112];

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status_request       <= 1'b0;
      status_waiting       <= 1'b0;
      status_timer         <= '0;
      status_fab           <= '0;
      status_update        <= 1'b0;
      count_capture        <= 1'b0;
      corrected_raw        <= '0;
      uncorrectable_raw    <= '0;
      corrected_offset     <= '0;
      uncorrectable_offset <= '0;
    end else begin

      // request every 16 cycles
      status_timer <= status_timer + 4'd1;
      if (!status_waiting && (status_timer == 4'd15) && (status_acknowledge_fab == status_request)) begin
        status_request <= !status_request;
        status_waiting <= 1'b1;
      end else if (status_arrived) begin
        status_waiting <= 1'b0;
      end

      // capture
      count_capture <= status_arrived & !fab_link_hold;
      if (status_arrived && !fab_link_hold) begin
        status_fab[95:0]  <= status_shadow[95:0];
        corrected_raw     <= status_shadow[111:96];
        uncorrectable_raw <= status_shadow[127:112];
      end

      // counts
      status_update       <= count_capture;
      status_fab[111:96]  <= corrected_next;
      status_fab[127:112] <= uncorrectable_next;
      if (fab_link_hold) begin
        corrected_offset     <= corrected_next;
        uncorrectable_offset <= uncorrectable_next;
      end
    end
  end

endmodule
