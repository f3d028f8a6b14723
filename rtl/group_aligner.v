module group_aligner (
  input         clk,
  input         rst,
  input         rst_late,
  input  [3:0]  member_in_reset,
  input  [31:0] wptr_gray_async,
  input  [27:0] mf_addr_async,
  input  [3:0]  mf_toggle_async,
  input  [3:0]  in_frame_async,
  input  [3:0]  mf_locked_async,
  input  [3:0]  activity_async,
  input         align_enable,
  input         capture_valid,
  input  [3:0]  capture_frame_start,
  output [31:0] rptr_gray,
  output [27:0] sram_raddr,
  output [3:0]  sram_ren,
  output        align_hold,
  output        aligned,
  output reg    skew_alarm,
  output [3:0]  lost,
  output reg [3:0] in_frame,
  output reg [3:0] mf_locked,
  output reg    align_loss_toggle,
  output reg    skew_alarm_toggle,
  output [3:0]  lost_toggle
);

  localparam [1:0] DRAIN = 2'd0;
  localparam [1:0] HOLD = 2'd1;
  localparam [1:0] SETTLE = 2'd2;
  localparam [1:0] ALIGNED = 2'd3;

  localparam [7:0] WINDOW_CYCLES = 8'd152;
  localparam [7:0] OVERFLOW_WORDS = 8'd124;

  function automatic [7:0] to_gray;
    input [7:0] value;
    to_gray = value ^ {1'b0, value[7:1]};
  endfunction

  function automatic [7:0] from_gray;
    input [7:0] value;
    integer i;
    begin
      from_gray[7] = value[7];
      for (i = 6; i >= 0; i = i - 1)
        from_gray[i] = from_gray[i + 1] ^ value[i];
    end
  endfunction

  // synchronizers
  wire [31:0] write_gray_sync;
  wire [3:0]  mf_toggle_sync;
  wire [3:0]  in_frame_sync;
  wire [3:0]  mf_locked_sync;
  wire [3:0]  activity_sync;

  sync_2ff #(
    .WIDTH (32)
  ) u_sync_write_gray (
    .clk (clk),
    .d   (wptr_gray_async),
    .q   (write_gray_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_mf_toggle (
    .clk (clk),
    .d   (mf_toggle_async),
    .q   (mf_toggle_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_in_frame (
    .clk (clk),
    .d   (in_frame_async),
    .q   (in_frame_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_mf_locked (
    .clk (clk),
    .d   (mf_locked_async),
    .q   (mf_locked_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_activity (
    .clk (clk),
    .d   (activity_async),
    .q   (activity_sync)
  );

  // state
  reg  [1:0] state;
  reg  [1:0] state_next;
  reg  [2:0] phase;
  reg        draining;
  reg        lockstep;
  reg        holding;

  wire       phase_done = phase == 3'd7;
  wire       abort;
  wire       loss;
  wire       load = state == HOLD && phase_done && !abort && !rst;

  // lockstep read loop
  wire [3:0] empty;
  wire       common_enable = lockstep & ~|empty;
  wire [3:0] step = {4{common_enable}} | ({4{draining}} & ~empty);

  // per member
  wire [3:0] announce;
  wire [3:0] take;
  wire [3:0] deep;
  wire [3:0] quiet_end;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member
      wire [7:0] write_gray = write_gray_sync[8*k+7:8*k];
      wire [7:0] write_binary = from_gray(write_gray);
      // the late reset clears the pointer only after the member has masked it
      wire       clear = rst_late | member_in_reset[k];

      // read pointer, with the next step precomputed
      reg  [7:0] read_binary;
      reg  [7:0] read_gray;
      reg  [7:0] ahead_binary;
      reg  [7:0] ahead_gray;
      reg  [7:0] load_binary;
      reg  [7:0] load_gray;
      wire [7:0] read_gray_d = clear ? 8'd0 : load ? load_gray : step[k] ? ahead_gray : read_gray;

      assign empty[k] = read_gray == write_gray;

      always @(posedge clk)
        read_gray <= read_gray_d;

      always @(posedge clk)
        if (clear) begin
          read_binary <= 8'd0;
          ahead_binary <= 8'd1;
          ahead_gray <= 8'd1;
        end else if (load) begin
          read_binary <= load_binary;
          ahead_binary <= load_binary + 8'd1;
          ahead_gray <= to_gray(load_binary + 8'd1);
        end else if (step[k]) begin
          read_binary <= ahead_binary;
          ahead_binary <= ahead_binary + 8'd1;
          ahead_gray <= to_gray(ahead_binary + 8'd1);
        end

      assign rptr_gray[8*k+7:8*k] = read_gray;
      assign sram_raddr[7*k+6:7*k] = read_binary[6:0];

      // one gray step a cycle outside hold and settle
      wire [7:0] gray_change = read_gray_d ^ read_gray;

      always @(posedge clk)
        if (!(rst || rst_late || member_in_reset[k] || holding))
          assert ((gray_change & (gray_change - 8'd1)) == 8'd0);

      // multiframe start announcements
      reg       mf_toggle_last;
      reg [6:0] start_address;

      always @(posedge clk)
        mf_toggle_last <= mf_toggle_sync[k];

      assign announce[k] = (mf_toggle_sync[k] ^ mf_toggle_last) & ~member_in_reset[k] & ~rst;

      always @(posedge clk)
        if (take[k])
          start_address <= mf_addr_async[7*k+6:7*k];

      // load value, the latest start word with its lap taken from the write pointer
      reg [7:0] write_binary_held;

      always @(posedge clk) begin
        write_binary_held <= write_binary;
        load_binary <= {write_binary_held[7] ^ (write_binary_held[6:0] < start_address), start_address};
        load_gray <= to_gray(load_binary);
      end

      // fill level, one cycle late, from registered copies of both pointers
      reg  [7:0] read_binary_held;

      always @(posedge clk)
        read_binary_held <= read_binary;

      wire [7:0] occupancy = write_binary_held - read_binary_held;

      assign deep[k] = occupancy >= OVERFLOW_WORDS;

      // clock activity
      reg       activity_last;
      reg [4:0] quiet;
      reg       lost_event;

      always @(posedge clk)
        activity_last <= activity_sync[k];

      always @(posedge clk)
        if (rst)
          quiet <= 5'd0;
        else if (activity_sync[k] != activity_last)
          quiet <= 5'd0;
        else if (!quiet[4])
          quiet <= quiet + 5'd1;

      assign lost[k] = quiet[4];
      assign quiet_end[k] = quiet == 5'd15 && activity_sync[k] == activity_last;

      always @(posedge clk)
        if (rst_late)
          lost_event <= 1'b0;
        else if (!rst && quiet_end[k])
          lost_event <= ~lost_event;

      assign lost_toggle[k] = lost_event;
    end
  endgenerate

  assign sram_ren = {4{common_enable}};
  assign align_hold = holding;
  assign aligned = lockstep;

  // synchronized levels
  always @(posedge clk)
    if (rst) begin
      in_frame <= 4'd0;
      mf_locked <= 4'd0;
    end else begin
      in_frame <= in_frame_sync & ~lost & ~member_in_reset;
      mf_locked <= mf_locked_sync & ~lost & ~member_in_reset;
    end

  // multiframe start window
  reg       window_open;
  reg [3:0] window_seen;
  reg [7:0] window_count;
  reg       window_complete;
  reg       window_failed;

  wire [3:0] gathered = window_open ? window_seen | announce : announce;
  wire       set_complete = &gathered;
  wire       set_failed = window_open && window_count == WINDOW_CYCLES && !set_complete;

  assign take = window_open ? announce & ~window_seen : announce;

  always @(posedge clk)
    if (rst) begin
      window_open <= 1'b0;
      window_seen <= 4'd0;
      window_count <= 8'd0;
    end else if (set_complete || set_failed) begin
      window_open <= 1'b0;
      window_seen <= 4'd0;
    end else if (window_open) begin
      window_seen <= gathered;
      window_count <= window_count + 8'd1;
    end else if (|announce) begin
      window_open <= 1'b1;
      window_seen <= announce;
      window_count <= 8'd1;
    end

  always @(posedge clk)
    if (rst) begin
      window_complete <= 1'b0;
      window_failed <= 1'b0;
    end else begin
      window_complete <= set_complete;
      window_failed <= set_failed;
    end

  // skew alarm
  reg  failed_before;
  wire all_locked = &mf_locked;
  wire alarm_raise = window_failed && (lockstep || (all_locked && failed_before));

  always @(posedge clk)
    if (rst) begin
      skew_alarm <= 1'b0;
      failed_before <= 1'b0;
    end else if (window_complete) begin
      skew_alarm <= 1'b0;
      failed_before <= 1'b0;
    end else if (window_failed) begin
      if (alarm_raise)
        skew_alarm <= 1'b1;
      failed_before <= all_locked;
    end

  always @(posedge clk)
    if (rst_late)
      skew_alarm_toggle <= 1'b0;
    else if (!rst && alarm_raise && !skew_alarm)
      skew_alarm_toggle <= ~skew_alarm_toggle;

  // loss checks
  reg       read_issued;
  reg [4:0] starve_count;
  reg       overflow;
  reg       frame_mismatch;

  always @(posedge clk)
    if (rst) begin
      read_issued <= 1'b0;
      starve_count <= 5'd0;
      overflow <= 1'b0;
      frame_mismatch <= 1'b0;
    end else begin
      read_issued <= common_enable;
      if (!lockstep || read_issued)
        starve_count <= 5'd0;
      else if (!starve_count[4])
        starve_count <= starve_count + 5'd1;
      overflow <= |deep;
      frame_mismatch <= capture_valid && capture_frame_start != 4'h0 && capture_frame_start != 4'hf;
    end

  assign abort = !align_enable || |member_in_reset || |lost || !(&in_frame_sync) || !(&mf_locked_sync);
  assign loss = abort || overflow || starve_count[4] || frame_mismatch || window_failed;

  // state machine
  always @* begin
    state_next = state;
    case (state)
      DRAIN:
        if (window_complete && align_enable)
          state_next = HOLD;
      HOLD:
        if (abort)
          state_next = DRAIN;
        else if (phase_done)
          state_next = SETTLE;
      SETTLE:
        if (phase_done)
          state_next = abort ? DRAIN : ALIGNED;
      default:
        if (loss)
          state_next = DRAIN;
    endcase
  end

  always @(posedge clk)
    if (rst) begin
      state <= DRAIN;
      phase <= 3'd0;
      draining <= 1'b0;
      lockstep <= 1'b0;
      holding <= 1'b0;
    end else begin
      state <= state_next;
      phase <= state_next == state ? phase + 3'd1 : 3'd0;
      draining <= state_next == DRAIN;
      lockstep <= state_next == ALIGNED;
      holding <= state_next == HOLD || state_next == SETTLE;
    end

  // event toggles stop in the early reset and clear in the late one, once the management domain masks them
  always @(posedge clk)
    if (rst_late)
      align_loss_toggle <= 1'b0;
    else if (!rst && state == ALIGNED && loss)
      align_loss_toggle <= ~align_loss_toggle;

endmodule
