module config_shadow_check (
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         fab_link_hold,
  input  wire         ctl_link_hold,
  input  wire [191:0] config_fab,
  input  wire         config_write,
  input  wire         ctl_clk,
  input  wire         ctl_rst_n,
  input  wire         config_apply_ok,
  input  wire [127:0] status_ctl
);

  wire         config_busy;
  wire [127:0] status_fab;
  wire         status_update;
  wire [191:0] config_ctl;
  wire         config_valid;
  wire         config_pending;
  wire [191:0] config_shadow;

  dmc_config_sync u_config_sync (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fab_link_hold   (fab_link_hold),
    .ctl_link_hold   (ctl_link_hold),
    .config_fab      (config_fab),
    .config_write    (config_write),
    .config_busy     (config_busy),
    .status_fab      (status_fab),
    .status_update   (status_update),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .config_ctl      (config_ctl),
    .config_valid    (config_valid),
    .config_pending  (config_pending),
    .config_apply_ok (config_apply_ok),
    .status_ctl      (status_ctl),
    .config_shadow   (config_shadow)
  );

  // no fab_clk edge at which fab_rst_n is low loads the shadow, whatever fab_link_hold does
  reg         checked = 1'b0;
  reg         reset_before;
  reg [191:0] shadow_before;

  always @(posedge fab_clk) begin
    checked       <= 1'b1;
    reset_before  <= !fab_rst_n;
    shadow_before <= config_shadow;
  end

  always @(*) begin
    if (checked && reset_before) begin
      assert (config_shadow == shadow_before);
    end
  end

endmodule
