module deskew_write (
  input          clk,
  input          rst_late,
  input          core_in_reset,
  input  [159:0] word_data,
  input  [31:0]  word_marker,
  input          word_valid,
  input  [7:0]   rptr_gray_async,
  input          align_hold_async,
  output         sram_wen,
  output [6:0]   sram_waddr,
  output [191:0] sram_wdata,
  output [7:0]   wptr_gray,
  output [6:0]   mf_addr,
  output         mf_toggle,
  output         ovf_toggle
);

  // read pointer and hold flag from the core
  wire [7:0] rptr_gray;
  wire       align_hold;

  sync_2ff #(
    .WIDTH (8)
  ) u_rptr_sync (
    .clk (clk),
    .d   (rptr_gray_async),
    .q   (rptr_gray)
  );

  sync_2ff u_hold_sync (
    .clk (clk),
    .d   (align_hold_async),
    .q   (align_hold)
  );

  wire [7:0] rptr;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gray_decode
      assign rptr[i] = ^rptr_gray[7:i];
    end
  endgenerate

  // buffer full and write enable
  reg  [7:0] wptr;
  wire       clear = rst_late || core_in_reset;
  wire       full = !align_hold && wptr[6:0] == rptr[6:0] && wptr[7] != rptr[7];
  wire       write = word_valid && !full && !clear;
  wire       overflow = word_valid && full && !clear;
  wire       frame_start = word_valid && word_marker[0];

  always @(posedge clk)
    if (clear)
      wptr <= 8'd0;
    else if (write)
      wptr <= wptr + 8'd1;

  // macro write port
  reg         wen;
  reg [6:0]   waddr;
  reg [191:0] wdata;

  always @(posedge clk) begin
    wen <= write;
    waddr <= wptr[6:0];
    wdata <= {word_marker, word_data};
  end

  assign sram_wen = wen;
  assign sram_waddr = waddr;
  assign sram_wdata = wdata;

  // the gray pointer follows the binary one by a cycle, so it counts a word only once the macro has written it
  reg  [7:0] gray;
  wire [7:0] gray_next = clear ? 8'd0 : wptr ^ (wptr >> 1);
  wire [7:0] gray_change = gray ^ gray_next;

  always @(posedge clk)
    gray <= gray_next;

  // one bit per step while in use
  always @(posedge clk)
    if (!clear)
      assert ((gray_change & (gray_change - 8'd1)) == 8'd0);

  assign wptr_gray = gray;

  // multiframe start announcement, in step with the gray pointer
  reg [6:0] start_addr;
  reg       start_pending;
  reg       start_flag;

  always @(posedge clk)
    if (clear) begin
      start_addr <= 7'd0;
      start_pending <= 1'b0;
      start_flag <= 1'b0;
    end else begin
      start_pending <= write && word_marker[1];
      if (write && word_marker[1])
        start_addr <= wptr[6:0];
      if (start_pending)
        start_flag <= ~start_flag;
    end

  assign mf_addr = start_addr;
  assign mf_toggle = start_flag;

  // overflow event, one a frame
  reg frame_overflow;
  reg ovf_flag;

  always @(posedge clk)
    if (clear)
      frame_overflow <= 1'b0;
    else if (frame_start)
      frame_overflow <= overflow;
    else if (overflow)
      frame_overflow <= 1'b1;

  // a core reset leaves this toggle alone, because the management domain masks member events only for the member's own reset
  always @(posedge clk)
    if (rst_late)
      ovf_flag <= 1'b0;
    else if (overflow && (frame_start || !frame_overflow))
      ovf_flag <= ~ovf_flag;

  assign ovf_toggle = ovf_flag;

endmodule
