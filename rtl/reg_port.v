module reg_port (
  input         clk,
  input         rst,
  input         rst_late,
  input         scan_en,
  input  [4:0]  domain_in_reset,

  input         reg_req,
  input         reg_write,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  output [3:0]  member_cfg_word,
  output [3:0]  member_cfg_update,
  output [92:0] core_cfg_word,
  output        core_cfg_update,
  input  [3:0]  member_cfg_ack_async,
  input         core_cfg_ack_async,

  input  [3:0]  crc_err_toggle_async,
  input  [3:0]  oof_toggle_async,
  input  [3:0]  ovf_toggle_async,
  input  [3:0]  lost_toggle_async,
  input         align_loss_toggle_async,
  input         skew_alarm_toggle_async,
  input         oh_mismatch_toggle_async,

  input  [3:0]  in_frame_async,
  input  [3:0]  mf_locked_async,
  input  [3:0]  lost_async,
  input         aligned_async,
  input         skew_alarm_async,
  input         rpf_async,
  input         oh_mismatch_async
);

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CONTROL = 16'h0004;
  localparam [15:0] ADDR_GID = 16'h0008;
  localparam [15:0] ADDR_PID = 16'h000C;
  localparam [15:0] ADDR_MAP = 16'h0010;
  localparam [15:0] ADDR_AVAIL = 16'h0014;
  localparam [15:0] ADDR_CONFIG_STATUS = 16'h0018;
  localparam [15:0] ADDR_STATUS = 16'h0020;

  localparam [31:0] BLOCK_ID = 32'h464F4854;
  localparam [4:0] CONTROL_DEFAULT = 5'h1F;
  localparam [31:0] PID_DEFAULT = 32'h03020100;
  localparam [31:0] MAP_DEFAULT = 32'h03020100;

  // request and acknowledge
  reg ack;
  reg [31:0] rdata;

  wire accept = reg_req && !ack && !rst;
  wire write = accept && reg_write;

  wire hit_control = reg_addr == ADDR_CONTROL;
  wire hit_gid = reg_addr == ADDR_GID;
  wire hit_pid = reg_addr == ADDR_PID;
  wire hit_map = reg_addr == ADDR_MAP;
  wire hit_avail = reg_addr == ADDR_AVAIL;

  // configuration bank
  wire bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write || rst),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  reg [4:0]  control;
  reg [19:0] gid;
  reg [31:0] pid;
  reg [31:0] map;
  reg [7:0]  avail;

  always @(posedge bank_clk) begin
    if (rst) begin
      control <= CONTROL_DEFAULT;
      gid <= 20'd0;
      pid <= PID_DEFAULT;
      map <= MAP_DEFAULT;
      avail <= 8'd0;
    end else begin
      if (write && hit_control)
        control <= reg_wdata[4:0];
      if (write && hit_gid)
        gid <= reg_wdata[19:0];
      if (write && hit_pid)
        pid <= reg_wdata;
      if (write && hit_map)
        map <= reg_wdata;
      if (write && hit_avail)
        avail <= reg_wdata[7:0];
    end
  end

  // configuration transfer, members 0 to 3 and the core at 4
  wire [4:0] cfg_ack;

  sync_2ff #(
    .WIDTH (5)
  ) u_ack_sync (
    .clk (clk),
    .d   ({core_cfg_ack_async, member_cfg_ack_async}),
    .q   (cfg_ack)
  );

  reg [4:0]  cfg_update;
  reg [4:0]  cfg_stale;
  reg [3:0]  member_word;
  reg [92:0] core_word;

  wire core_written = write && (hit_control || hit_gid || hit_pid || hit_map || hit_avail);
  wire [4:0] cfg_written = {core_written, {4{write && hit_control}}};
  wire [4:0] cfg_idle = ~(cfg_update ^ cfg_ack);
  wire [4:0] cfg_send = cfg_stale & cfg_idle & ~domain_in_reset & ~{5{rst_late}};

  // a write in the cycle of a send leaves the copy stale, so the newer value follows.
  // every domain starts stale, so one whose clock was stopped through a management
  // reset still receives the defaults once its clock returns
  always @(posedge clk) begin
    if (rst)
      cfg_stale <= 5'h1f;
    else
      cfg_stale <= cfg_written | domain_in_reset | (cfg_stale & ~cfg_send);
  end

  // the update toggle of a domain in reset is held at zero, as its acknowledge is
  always @(posedge clk) begin
    if (rst_late)
      cfg_update <= 5'd0;
    else
      cfg_update <= (cfg_update ^ cfg_send) & ~domain_in_reset;
  end

  integer k;

  always @(posedge clk) begin
    if (rst_late) begin
      member_word <= CONTROL_DEFAULT[3:0];
      core_word <= {CONTROL_DEFAULT[4], 8'd0, MAP_DEFAULT, PID_DEFAULT, 20'd0};
    end else begin
      for (k = 0; k < 4; k = k + 1)
        if (cfg_send[k])
          member_word[k] <= control[k];
      if (cfg_send[4])
        core_word <= {control[4], avail, map, pid, gid};
    end
  end

  wire [4:0] cfg_pending = cfg_stale | (cfg_update ^ cfg_ack);

  // event toggles
  wire [18:0] toggle_async = {
    oh_mismatch_toggle_async,
    skew_alarm_toggle_async,
    align_loss_toggle_async,
    lost_toggle_async,
    ovf_toggle_async,
    oof_toggle_async,
    crc_err_toggle_async
  };

  wire [18:0] toggle;

  sync_2ff #(
    .WIDTH (19)
  ) u_toggle_sync (
    .clk (clk),
    .d   (toggle_async),
    .q   (toggle)
  );

  // the edge register always follows, and a change is dropped while either end is in reset
  reg [18:0] toggle_seen;

  always @(posedge clk)
    toggle_seen <= toggle;

  wire [3:0] member_reset = domain_in_reset[3:0];
  wire core_reset = domain_in_reset[4];
  wire [18:0] toggle_mask = {{7{core_reset}}, member_reset, member_reset, member_reset} | {19{rst}};
  wire [18:0] event_seen = (toggle ^ toggle_seen) & ~toggle_mask;

  wire [3:0] crc_err_event = event_seen[3:0];
  wire [3:0] oof_event = event_seen[7:4];
  wire [3:0] ovf_event = event_seen[11:8];
  wire [3:0] lost_event = event_seen[15:12];
  wire align_loss_event = event_seen[16];
  wire skew_alarm_event = event_seen[17];
  wire oh_mismatch_event = event_seen[18];

  // counters: 3K to 3K+2 are CRC_ERR_K, OOF_K and OVF_K, then ALIGN_LOSS, SKEW_ALARM, OH_MISMATCH, MEMBER_LOST
  wire [2:0] lost_count = {2'd0, lost_event[0]} + {2'd0, lost_event[1]} + {2'd0, lost_event[2]} + {2'd0, lost_event[3]};

  wire [47:0] counter_step = {
    lost_count,
    2'd0, oh_mismatch_event,
    2'd0, skew_alarm_event,
    2'd0, align_loss_event,
    2'd0, ovf_event[3], 2'd0, oof_event[3], 2'd0, crc_err_event[3],
    2'd0, ovf_event[2], 2'd0, oof_event[2], 2'd0, crc_err_event[2],
    2'd0, ovf_event[1], 2'd0, oof_event[1], 2'd0, crc_err_event[1],
    2'd0, ovf_event[0], 2'd0, oof_event[0], 2'd0, crc_err_event[0]
  };

  wire [15:0] counter_hit;
  wire [255:0] counts;

  genvar n;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_counter
      localparam [15:0] ADDRESS = (n < 12) ? 16'h0100 + 16'h0010 * (n / 3) + 16'h0004 * (n % 3) : 16'h0140 + 16'h0004 * (n - 12);

      assign counter_hit[n] = reg_addr == ADDRESS;

      // a clear and an event in one cycle leave the event counted
      reg [15:0] count;

      wire clear = write && counter_hit[n];
      wire [15:0] base = clear ? 16'd0 : count;
      wire [16:0] sum = {1'b0, base} + {14'd0, counter_step[3*n +: 3]};

      always @(posedge clk) begin
        if (rst)
          count <= 16'd0;
        else
          count <= sum[16] ? 16'hFFFF : sum[15:0];
      end

      assign counts[16*n +: 16] = count;
    end
  endgenerate

  // status
  wire [15:0] status_raw;

  sync_2ff #(
    .WIDTH (16)
  ) u_status_sync (
    .clk (clk),
    .d   ({oh_mismatch_async, rpf_async, skew_alarm_async, aligned_async, lost_async, mf_locked_async, in_frame_async}),
    .q   (status_raw)
  );

  wire [3:0] member_down = status_raw[11:8] | member_reset;
  wire [15:0] status = {status_raw[15:8], status_raw[7:4] & ~member_down, status_raw[3:0] & ~member_down};

  // read data
  reg [15:0] counter_read;
  reg [31:0] read_value;

  integer c;

  always @(*) begin
    counter_read = 16'd0;
    for (c = 0; c < 16; c = c + 1)
      if (counter_hit[c])
        counter_read = counter_read | counts[16*c +: 16];
  end

  always @(*) begin
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {27'd0, control};
      ADDR_GID: read_value = {12'd0, gid};
      ADDR_PID: read_value = pid;
      ADDR_MAP: read_value = map;
      ADDR_AVAIL: read_value = {24'd0, avail};
      ADDR_CONFIG_STATUS: read_value = {27'd0, cfg_pending};
      ADDR_STATUS: read_value = {16'd0, status};
      default: read_value = {16'd0, counter_read};
    endcase
  end

  // accept is low in reset, so both registers clear there
  always @(posedge clk) begin
    ack <= accept;
    rdata <= (accept && !reg_write) ? read_value : 32'd0;
  end

  assign reg_ack = ack;
  assign reg_rdata = rdata;
  assign member_cfg_word = member_word;
  assign member_cfg_update = cfg_update[3:0];
  assign core_cfg_word = core_word;
  assign core_cfg_update = cfg_update[4];

endmodule
