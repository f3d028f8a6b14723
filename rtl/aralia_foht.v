module aralia_foht #(
  parameter MARKER_BITS = 63,
  parameter SCAN_CHAINS = 26
) (
  input                    clk_rx0,
  input                    clk_rx1,
  input                    clk_rx2,
  input                    clk_rx3,
  input                    rst_rx0_n,
  input                    rst_rx1_n,
  input                    rst_rx2_n,
  input                    rst_rx3_n,
  input  [159:0]           rx0_data,
  input  [159:0]           rx1_data,
  input  [159:0]           rx2_data,
  input  [159:0]           rx3_data,

  input                    clk_core,
  input                    rst_core_n,
  input                    clk_mgmt,
  input                    rst_mgmt_n,
  input  [63:0]            tod,

  input                    reg_req,
  input                    reg_write,
  input  [15:0]            reg_addr,
  input  [31:0]            reg_wdata,
  output                   reg_ack,
  output [31:0]            reg_rdata,

  input  [543:0]           ft_in,
  output [543:0]           ft_out,

  output [639:0]           grp_data,
  output [127:0]           grp_marker,
  output                   grp_valid,
  output                   txf_rpf,
  output                   txf_fcc_valid,
  output [1:0]             txf_fcc_member,
  output [7:0]             txf_fcc_data,
  output                   txf_osmc_valid,
  output [1:0]             txf_osmc_member,
  output [7:0]             txf_osmc_data,
  output                   txf_tod_valid,
  output [63:0]            txf_tod_stamp,

  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out,
  input                    scan_en,
  input                    test_mode,
  input                    scan_clk
);

  localparam [92:0] CORE_CONFIG_DEFAULT = {1'b1, 8'h00, 32'h03020100, 32'h03020100, 20'h0};

  // chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  wire [3:0] member_clk_pin = {clk_rx3, clk_rx2, clk_rx1, clk_rx0};
  wire [3:0] member_rst_pin_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  wire [639:0] member_data_pin = {rx3_data, rx2_data, rx1_data, rx0_data};

  // core clock and resets
  wire core_clk;
  wire core_rst;
  wire core_rst_late;
  wire [4:0] core_pin_seen;

  clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (rst_core_n),
    .rst      (core_rst),
    .rst_late (core_rst_late)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_core_pin_sync (
    .clk (core_clk),
    .d   ({rst_mgmt_n, member_rst_pin_n}),
    .q   (core_pin_seen)
  );

  wire [3:0] core_member_in_reset = ~core_pin_seen[3:0];
  wire core_mgmt_in_reset = ~core_pin_seen[4];

  // management clock and resets
  wire mgmt_clk;
  wire mgmt_rst;
  wire mgmt_rst_late;
  wire [4:0] mgmt_pin_seen;

  clock_mux u_mgmt_clock_mux (
    .clk_func  (clk_mgmt),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mgmt_clk)
  );

  reset_sync u_mgmt_reset_sync (
    .clk      (mgmt_clk),
    .rst_n    (rst_mgmt_n),
    .rst      (mgmt_rst),
    .rst_late (mgmt_rst_late)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_mgmt_pin_sync (
    .clk (mgmt_clk),
    .d   ({rst_core_n, member_rst_pin_n}),
    .q   (mgmt_pin_seen)
  );

  wire [4:0] mgmt_domain_in_reset = ~mgmt_pin_seen;

  // configuration words and acknowledges
  wire [3:0]  member_cfg_word;
  wire [3:0]  member_cfg_update;
  wire [3:0]  member_cfg_ack;
  wire [92:0] core_cfg_word;
  wire        core_cfg_update;
  wire        core_cfg_ack;
  wire [92:0] core_config;

  // member outputs
  wire [3:0]   member_clk;
  wire [3:0]   sram_wen;
  wire [27:0]  sram_waddr;
  wire [767:0] sram_wdata;
  wire [31:0]  wptr_gray;
  wire [27:0]  mf_addr;
  wire [3:0]   mf_toggle;
  wire [3:0]   member_in_frame;
  wire [3:0]   member_mf_locked;
  wire [3:0]   member_activity;
  wire [3:0]   crc_err_toggle;
  wire [3:0]   oof_toggle;
  wire [3:0]   ovf_toggle;

  // core outputs
  wire [31:0]  rptr_gray;
  wire [27:0]  sram_raddr;
  wire [3:0]   sram_ren;
  wire [767:0] sram_rdata;
  wire         align_hold;
  wire         aligned;
  wire         skew_alarm;
  wire [3:0]   lost;
  wire [3:0]   core_in_frame;
  wire [3:0]   core_mf_locked;
  wire         align_loss_toggle;
  wire         skew_alarm_toggle;
  wire [3:0]   lost_toggle;
  wire         capture_valid;
  wire [767:0] capture;
  wire         oh_mismatch;
  wire         oh_mismatch_toggle;

  // members
  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member
      wire clk;
      wire rst;
      wire rst_late;
      wire [1:0] pin_seen;

      clock_mux u_clock_mux (
        .clk_func  (member_clk_pin[k]),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk)
      );

      reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (member_rst_pin_n[k]),
        .rst      (rst),
        .rst_late (rst_late)
      );

      sync_2ff #(
        .WIDTH (2)
      ) u_pin_sync (
        .clk (clk),
        .d   ({rst_mgmt_n, rst_core_n}),
        .q   (pin_seen)
      );

      wire core_in_reset = ~pin_seen[0];
      wire mgmt_in_reset = ~pin_seen[1];
      wire rx_enable;

      config_rx #(
        .WIDTH   (1),
        .DEFAULT (1'b1)
      ) u_config_rx (
        .clk           (clk),
        .rst_late      (rst_late),
        .mgmt_in_reset (mgmt_in_reset),
        .word_async    (member_cfg_word[k]),
        .update_async  (member_cfg_update[k]),
        .config_word   (rx_enable),
        .ack_toggle    (member_cfg_ack[k])
      );

      wire [159:0] word_data;
      wire [31:0]  word_marker;
      wire         word_valid;

      rx_framer #(
        .MARKER_BITS (MARKER_BITS)
      ) u_rx_framer (
        .clk            (clk),
        .rst            (rst),
        .rst_late       (rst_late),
        .rx_data        (member_data_pin[160*k +: 160]),
        .rx_enable      (rx_enable),
        .word_data      (word_data),
        .word_marker    (word_marker),
        .word_valid     (word_valid),
        .in_frame       (member_in_frame[k]),
        .mf_locked      (member_mf_locked[k]),
        .crc_err_toggle (crc_err_toggle[k]),
        .oof_toggle     (oof_toggle[k]),
        .activity       (member_activity[k])
      );

      deskew_write u_deskew_write (
        .clk              (clk),
        .rst_late         (rst_late),
        .core_in_reset    (core_in_reset),
        .word_data        (word_data),
        .word_marker      (word_marker),
        .word_valid       (word_valid),
        .rptr_gray_async  (rptr_gray[8*k +: 8]),
        .align_hold_async (align_hold),
        .sram_wen         (sram_wen[k]),
        .sram_waddr       (sram_waddr[7*k +: 7]),
        .sram_wdata       (sram_wdata[192*k +: 192]),
        .wptr_gray        (wptr_gray[8*k +: 8]),
        .mf_addr          (mf_addr[7*k +: 7]),
        .mf_toggle        (mf_toggle[k]),
        .ovf_toggle       (ovf_toggle[k])
      );

      assign member_clk[k] = clk;
    end
  endgenerate

  // deskew buffers, three lanes per member
  sram_128x64_2clk u_sram_m0_l0 (
    .wclk        (member_clk[0]),
    .wen         (sram_wen[0]),
    .waddr       (sram_waddr[6:0]),
    .wdata       (sram_wdata[63:0]),
    .rclk        (core_clk),
    .ren         (sram_ren[0]),
    .raddr       (sram_raddr[6:0]),
    .rdata       (sram_rdata[63:0]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m0_l1 (
    .wclk        (member_clk[0]),
    .wen         (sram_wen[0]),
    .waddr       (sram_waddr[6:0]),
    .wdata       (sram_wdata[127:64]),
    .rclk        (core_clk),
    .ren         (sram_ren[0]),
    .raddr       (sram_raddr[6:0]),
    .rdata       (sram_rdata[127:64]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m0_l2 (
    .wclk        (member_clk[0]),
    .wen         (sram_wen[0]),
    .waddr       (sram_waddr[6:0]),
    .wdata       (sram_wdata[191:128]),
    .rclk        (core_clk),
    .ren         (sram_ren[0]),
    .raddr       (sram_raddr[6:0]),
    .rdata       (sram_rdata[191:128]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m1_l0 (
    .wclk        (member_clk[1]),
    .wen         (sram_wen[1]),
    .waddr       (sram_waddr[13:7]),
    .wdata       (sram_wdata[255:192]),
    .rclk        (core_clk),
    .ren         (sram_ren[1]),
    .raddr       (sram_raddr[13:7]),
    .rdata       (sram_rdata[255:192]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m1_l1 (
    .wclk        (member_clk[1]),
    .wen         (sram_wen[1]),
    .waddr       (sram_waddr[13:7]),
    .wdata       (sram_wdata[319:256]),
    .rclk        (core_clk),
    .ren         (sram_ren[1]),
    .raddr       (sram_raddr[13:7]),
    .rdata       (sram_rdata[319:256]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m1_l2 (
    .wclk        (member_clk[1]),
    .wen         (sram_wen[1]),
    .waddr       (sram_waddr[13:7]),
    .wdata       (sram_wdata[383:320]),
    .rclk        (core_clk),
    .ren         (sram_ren[1]),
    .raddr       (sram_raddr[13:7]),
    .rdata       (sram_rdata[383:320]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m2_l0 (
    .wclk        (member_clk[2]),
    .wen         (sram_wen[2]),
    .waddr       (sram_waddr[20:14]),
    .wdata       (sram_wdata[447:384]),
    .rclk        (core_clk),
    .ren         (sram_ren[2]),
    .raddr       (sram_raddr[20:14]),
    .rdata       (sram_rdata[447:384]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m2_l1 (
    .wclk        (member_clk[2]),
    .wen         (sram_wen[2]),
    .waddr       (sram_waddr[20:14]),
    .wdata       (sram_wdata[511:448]),
    .rclk        (core_clk),
    .ren         (sram_ren[2]),
    .raddr       (sram_raddr[20:14]),
    .rdata       (sram_rdata[511:448]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m2_l2 (
    .wclk        (member_clk[2]),
    .wen         (sram_wen[2]),
    .waddr       (sram_waddr[20:14]),
    .wdata       (sram_wdata[575:512]),
    .rclk        (core_clk),
    .ren         (sram_ren[2]),
    .raddr       (sram_raddr[20:14]),
    .rdata       (sram_rdata[575:512]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m3_l0 (
    .wclk        (member_clk[3]),
    .wen         (sram_wen[3]),
    .waddr       (sram_waddr[27:21]),
    .wdata       (sram_wdata[639:576]),
    .rclk        (core_clk),
    .ren         (sram_ren[3]),
    .raddr       (sram_raddr[27:21]),
    .rdata       (sram_rdata[639:576]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m3_l1 (
    .wclk        (member_clk[3]),
    .wen         (sram_wen[3]),
    .waddr       (sram_waddr[27:21]),
    .wdata       (sram_wdata[703:640]),
    .rclk        (core_clk),
    .ren         (sram_ren[3]),
    .raddr       (sram_raddr[27:21]),
    .rdata       (sram_rdata[703:640]),
    .test_enable (scan_en)
  );

  sram_128x64_2clk u_sram_m3_l2 (
    .wclk        (member_clk[3]),
    .wen         (sram_wen[3]),
    .waddr       (sram_waddr[27:21]),
    .wdata       (sram_wdata[767:704]),
    .rclk        (core_clk),
    .ren         (sram_ren[3]),
    .raddr       (sram_raddr[27:21]),
    .rdata       (sram_rdata[767:704]),
    .test_enable (scan_en)
  );

  // core configuration
  config_rx #(
    .WIDTH   (93),
    .DEFAULT (CORE_CONFIG_DEFAULT)
  ) u_core_config_rx (
    .clk           (core_clk),
    .rst_late      (core_rst_late),
    .mgmt_in_reset (core_mgmt_in_reset),
    .word_async    (core_cfg_word),
    .update_async  (core_cfg_update),
    .config_word   (core_config),
    .ack_toggle    (core_cfg_ack)
  );

  wire [19:0] cfg_gid = core_config[19:0];
  wire [31:0] cfg_pid = core_config[51:20];
  wire [31:0] cfg_map = core_config[83:52];
  wire [7:0]  cfg_avail = core_config[91:84];
  wire        align_enable = core_config[92];

  // group alignment
  wire [3:0] capture_frame_start = {capture[736], capture[544], capture[352], capture[160]};

  group_aligner u_group_aligner (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .rst_late            (core_rst_late),
    .member_in_reset     (core_member_in_reset),
    .wptr_gray_async     (wptr_gray),
    .mf_addr_async       (mf_addr),
    .mf_toggle_async     (mf_toggle),
    .in_frame_async      (member_in_frame),
    .mf_locked_async     (member_mf_locked),
    .activity_async      (member_activity),
    .align_enable        (align_enable),
    .capture_valid       (capture_valid),
    .capture_frame_start (capture_frame_start),
    .rptr_gray           (rptr_gray),
    .sram_raddr          (sram_raddr),
    .sram_ren            (sram_ren),
    .align_hold          (align_hold),
    .aligned             (aligned),
    .skew_alarm          (skew_alarm),
    .lost                (lost),
    .in_frame            (core_in_frame),
    .mf_locked           (core_mf_locked),
    .align_loss_toggle   (align_loss_toggle),
    .skew_alarm_toggle   (skew_alarm_toggle),
    .lost_toggle         (lost_toggle)
  );

  output_stage u_output_stage (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sram_ren      (sram_ren),
    .sram_rdata    (sram_rdata),
    .capture_valid (capture_valid),
    .capture       (capture),
    .grp_data      (grp_data),
    .grp_marker    (grp_marker),
    .grp_valid     (grp_valid)
  );

  overhead_unit u_overhead_unit (
    .clk                (core_clk),
    .rst                (core_rst),
    .rst_late           (core_rst_late),
    .capture_valid      (capture_valid),
    .capture            (capture),
    .aligned            (aligned),
    .lost               (lost),
    .in_frame           (core_in_frame),
    .mf_locked          (core_mf_locked),
    .cfg_gid            (cfg_gid),
    .cfg_pid            (cfg_pid),
    .cfg_map            (cfg_map),
    .cfg_avail          (cfg_avail),
    .tod                (tod),
    .txf_rpf            (txf_rpf),
    .txf_fcc_valid      (txf_fcc_valid),
    .txf_fcc_member     (txf_fcc_member),
    .txf_fcc_data       (txf_fcc_data),
    .txf_osmc_valid     (txf_osmc_valid),
    .txf_osmc_member    (txf_osmc_member),
    .txf_osmc_data      (txf_osmc_data),
    .txf_tod_valid      (txf_tod_valid),
    .txf_tod_stamp      (txf_tod_stamp),
    .oh_mismatch        (oh_mismatch),
    .oh_mismatch_toggle (oh_mismatch_toggle)
  );

  feedthrough u_feedthrough (
    .clk    (core_clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // register port
  reg_port u_reg_port (
    .clk                      (mgmt_clk),
    .rst                      (mgmt_rst),
    .rst_late                 (mgmt_rst_late),
    .scan_en                  (scan_en),
    .domain_in_reset          (mgmt_domain_in_reset),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .member_cfg_word          (member_cfg_word),
    .member_cfg_update        (member_cfg_update),
    .core_cfg_word            (core_cfg_word),
    .core_cfg_update          (core_cfg_update),
    .member_cfg_ack_async     (member_cfg_ack),
    .core_cfg_ack_async       (core_cfg_ack),
    .crc_err_toggle_async     (crc_err_toggle),
    .oof_toggle_async         (oof_toggle),
    .ovf_toggle_async         (ovf_toggle),
    .lost_toggle_async        (lost_toggle),
    .align_loss_toggle_async  (align_loss_toggle),
    .skew_alarm_toggle_async  (skew_alarm_toggle),
    .oh_mismatch_toggle_async (oh_mismatch_toggle),
    .in_frame_async           (member_in_frame),
    .mf_locked_async          (member_mf_locked),
    .lost_async               (lost),
    .aligned_async            (aligned),
    .skew_alarm_async         (skew_alarm),
    .rpf_async                (txf_rpf),
    .oh_mismatch_async        (oh_mismatch)
  );

  // spare cells, placed on a grid by the floorplan: eight groups in each member band, 30 in the core
  // zone and two beside the register port
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : spare_rx0
      spare_group u_group (
        .clk (member_clk[0])
      );
    end
    for (group = 0; group < 8; group = group + 1) begin : spare_rx1
      spare_group u_group (
        .clk (member_clk[1])
      );
    end
    for (group = 0; group < 8; group = group + 1) begin : spare_rx2
      spare_group u_group (
        .clk (member_clk[2])
      );
    end
    for (group = 0; group < 8; group = group + 1) begin : spare_rx3
      spare_group u_group (
        .clk (member_clk[3])
      );
    end
    for (group = 0; group < 30; group = group + 1) begin : spare_core
      spare_group u_group (
        .clk (core_clk)
      );
    end
    for (group = 0; group < 2; group = group + 1) begin : spare_mgmt
      spare_group u_group (
        .clk (mgmt_clk)
      );
    end
  endgenerate

endmodule
