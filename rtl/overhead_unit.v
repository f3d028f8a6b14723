module overhead_unit (
  input             clk,
  input             rst,
  input             rst_late,
  input             capture_valid,
  input  [767:0]    capture,
  input             aligned,
  input  [3:0]      lost,
  input  [3:0]      in_frame,
  input  [3:0]      mf_locked,
  input  [19:0]     cfg_gid,
  input  [31:0]     cfg_pid,
  input  [31:0]     cfg_map,
  input  [7:0]      cfg_avail,
  input  [63:0]     tod,
  output reg        txf_rpf,
  output reg        txf_fcc_valid,
  output reg [1:0]  txf_fcc_member,
  output reg [7:0]  txf_fcc_data,
  output reg        txf_osmc_valid,
  output reg [1:0]  txf_osmc_member,
  output reg [7:0]  txf_osmc_data,
  output reg        txf_tod_valid,
  output reg [63:0] txf_tod_stamp,
  output reg        oh_mismatch,
  output reg        oh_mismatch_toggle
);

  wire watch = capture_valid & aligned;

  // overhead fields per member
  wire [3:0]   crc_word;
  wire [3:0]   crc_ok;
  wire [3:0]   mf_start;
  wire [3:0]   fields_match;
  wire [31:0]  osmc_bytes;
  wire [255:0] fcc_bytes;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member
      wire [159:0] data = capture[192*k+159:192*k];
      wire [31:0]  marker = capture[192*k+191:192*k+160];
      wire [12:0]  word_index = marker[28:16];

      reg [7:0]  osmc;
      reg [19:0] gid;
      reg [7:0]  pid;
      reg [31:0] map;
      reg [7:0]  avail;
      reg [63:0] fcc;

      always @(posedge clk)
        if (watch && word_index == 13'd5) begin
          osmc <= data[15:8];
          gid <= data[35:16];
          pid <= data[43:36];
          map <= data[75:44];
          avail <= data[83:76];
        end

      always @(posedge clk)
        if (watch && word_index == 13'd6)
          fcc <= data[63:0];

      assign mf_start[k] = marker[1];
      assign crc_word[k] = marker[2];
      assign crc_ok[k] = marker[3];
      assign fields_match[k] = gid == cfg_gid && pid == cfg_pid[8*k+7:8*k] && map == cfg_map && avail == cfg_avail;
      assign osmc_bytes[8*k+7:8*k] = osmc;
      assign fcc_bytes[64*k+63:64*k] = fcc;
    end
  endgenerate

  // check at the crc word
  wire      check_now = watch && |crc_word;
  wire [3:0] good = crc_word & crc_ok;
  reg       check;
  reg [3:0] judged;
  reg [3:0] mismatched;

  always @(posedge clk)
    if (rst) begin
      check <= 1'b0;
      judged <= 4'd0;
      mismatched <= 4'd0;
    end else begin
      check <= check_now;
      judged <= check_now ? good : 4'd0;
      mismatched <= check_now ? good & ~fields_match : 4'd0;
    end

  // remote phy fault
  wire status_fault = !aligned || |lost || !(&in_frame) || !(&mf_locked);
  wire good_check = check && &judged && !(|mismatched);
  reg  good_before;

  // rpf clears only at the second of two good checks in a row, so that one good
  // frame among bad ones does not drop it for a frame
  always @(posedge clk)
    if (rst || status_fault)
      good_before <= 1'b0;
    else if (check)
      good_before <= good_check;

  always @(posedge clk)
    if (rst)
      txf_rpf <= 1'b1;
    else if (status_fault || (check && |mismatched))
      txf_rpf <= 1'b1;
    else if (good_check && good_before)
      txf_rpf <= 1'b0;

  always @(posedge clk)
    if (rst)
      oh_mismatch <= 1'b0;
    else if (check && |judged)
      oh_mismatch <= |mismatched;

  always @(posedge clk)
    if (rst_late)
      oh_mismatch_toggle <= 1'b0;
    else if (!rst && check && |mismatched)
      oh_mismatch_toggle <= ~oh_mismatch_toggle;

  // fcc queue, eight bytes of each good member in member order
  reg  [3:0] fcc_pending;
  reg  [2:0] fcc_byte;
  wire [1:0] fcc_member = fcc_pending[0] ? 2'd0 : fcc_pending[1] ? 2'd1 : fcc_pending[2] ? 2'd2 : 2'd3;

  always @(posedge clk)
    if (rst) begin
      fcc_pending <= 4'd0;
      fcc_byte <= 3'd0;
    end else if (check_now) begin
      fcc_pending <= good;
      fcc_byte <= 3'd0;
    end else if (|fcc_pending) begin
      fcc_byte <= fcc_byte + 3'd1;
      if (fcc_byte == 3'd7)
        fcc_pending[fcc_member] <= 1'b0;
    end

  always @(posedge clk)
    if (rst)
      txf_fcc_valid <= 1'b0;
    else
      txf_fcc_valid <= |fcc_pending;

  always @(posedge clk)
    if (|fcc_pending) begin
      txf_fcc_member <= fcc_member;
      txf_fcc_data <= fcc_bytes[{fcc_member, fcc_byte, 3'd0} +: 8];
    end

  // osmc queue, one byte of each good member
  reg  [3:0] osmc_pending;
  wire [1:0] osmc_member = osmc_pending[0] ? 2'd0 : osmc_pending[1] ? 2'd1 : osmc_pending[2] ? 2'd2 : 2'd3;

  always @(posedge clk)
    if (rst)
      osmc_pending <= 4'd0;
    else if (check_now)
      osmc_pending <= good;
    else if (|osmc_pending)
      osmc_pending[osmc_member] <= 1'b0;

  always @(posedge clk)
    if (rst)
      txf_osmc_valid <= 1'b0;
    else
      txf_osmc_valid <= |osmc_pending;

  always @(posedge clk)
    if (|osmc_pending) begin
      txf_osmc_member <= osmc_member;
      txf_osmc_data <= osmc_bytes[{osmc_member, 3'd0} +: 8];
    end

  // time of day at each multiframe start
  wire stamp = capture_valid && &mf_start;

  always @(posedge clk)
    if (rst)
      txf_tod_valid <= 1'b0;
    else
      txf_tod_valid <= stamp;

  always @(posedge clk)
    if (stamp)
      txf_tod_stamp <= tod;

endmodule
