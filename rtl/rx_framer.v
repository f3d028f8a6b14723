module rx_framer #(
  parameter MARKER_BITS = 64
) (
  input          clk,
  input          rst,
  input          rst_late,
  input  [159:0] rx_data,
  input          rx_enable,
  output [159:0] word_data,
  output [31:0]  word_marker,
  output         word_valid,
  output         in_frame,
  output         mf_locked,
  output         crc_err_toggle,
  output         oof_toggle,
  output         activity
);

  localparam [119:0] AM_PATTERN = 120'h9176d2661d9952581676efa426ade2;
  localparam [MARKER_BITS-1:0] MARKER = AM_PATTERN[MARKER_BITS-1:0];
  localparam MISMATCH_LIMIT = MARKER_BITS / 16;
  localparam FRAME_WORDS = 4352;

  // the compare counts mismatches in 32-bit chunks, each saturated one above the limit
  localparam CHUNK_BITS = 32;
  localparam CHUNKS = (MARKER_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam COUNT_BITS = (MISMATCH_LIMIT + 1 < 4) ? 2 : (MISMATCH_LIMIT + 1 < 8) ? 3 : 4;
  localparam COUNT_OVER = MISMATCH_LIMIT + 1;

  localparam [15:0] CRC_POLY = 16'h1021;

  function automatic [5:0] chunk_ones;
    input [MARKER_BITS-1:0] mismatch;
    input integer chunk;
    reg [31:0] bits;
    reg [23:0] nibbles;
    reg [15:0] bytes;
    reg [9:0] halves;
    integer i;
    begin
      bits = 32'd0;
      for (i = 0; i < CHUNK_BITS; i = i + 1)
        if (chunk * CHUNK_BITS + i < MARKER_BITS)
          bits[i] = mismatch[chunk * CHUNK_BITS + i];
      for (i = 0; i < 8; i = i + 1)
        nibbles[3*i +: 3] = {2'd0, bits[4*i]} + {2'd0, bits[4*i+1]} + {2'd0, bits[4*i+2]} + {2'd0, bits[4*i+3]};
      for (i = 0; i < 4; i = i + 1)
        bytes[4*i +: 4] = nibbles[6*i +: 3] + nibbles[6*i+3 +: 3];
      for (i = 0; i < 2; i = i + 1)
        halves[5*i +: 5] = bytes[8*i +: 4] + bytes[8*i+4 +: 4];
      chunk_ones = halves[4:0] + halves[9:5];
    end
  endfunction

  function automatic [COUNT_BITS-1:0] saturate;
    input [5:0] count;
    begin
      if (count > MISMATCH_LIMIT[5:0])
        saturate = COUNT_OVER[COUNT_BITS-1:0];
      else
        saturate = count[COUNT_BITS-1:0];
    end
  endfunction

  function automatic within_limit;
    input [CHUNKS*COUNT_BITS-1:0] chunk_counts;
    reg [4*COUNT_BITS-1:0] counts;
    reg [COUNT_BITS:0] low_pair;
    reg [COUNT_BITS:0] high_pair;
    reg [COUNT_BITS+1:0] total;
    begin
      counts = 0;
      counts[CHUNKS*COUNT_BITS-1:0] = chunk_counts;
      low_pair = {1'b0, counts[0 +: COUNT_BITS]} + {1'b0, counts[COUNT_BITS +: COUNT_BITS]};
      high_pair = {1'b0, counts[2*COUNT_BITS +: COUNT_BITS]} + {1'b0, counts[3*COUNT_BITS +: COUNT_BITS]};
      total = {1'b0, low_pair} + {1'b0, high_pair};
      within_limit = total <= MISMATCH_LIMIT[COUNT_BITS+1:0];
    end
  endfunction

  // one mask over {data, register} per bit of the next crc, taken from the serial definition
  function automatic [175:0] crc_taps;
    input integer bit_index;
    reg [16*176-1:0] terms;
    reg [175:0] feedback;
    integer i;
    integer k;
    begin
      terms = 0;
      for (k = 0; k < 16; k = k + 1)
        terms[176*k + k] = 1'b1;
      for (i = 0; i < 160; i = i + 1) begin
        feedback = terms[176*15 +: 176];
        feedback[16 + i] = ~feedback[16 + i];
        for (k = 15; k > 0; k = k - 1)
          terms[176*k +: 176] = terms[176*(k-1) +: 176];
        terms[0 +: 176] = 0;
        for (k = 0; k < 16; k = k + 1)
          if (CRC_POLY[k])
            terms[176*k +: 176] = terms[176*k +: 176] ^ feedback;
      end
      crc_taps = terms[176*bit_index +: 176];
    end
  endfunction

  // input register and word delay line
  reg [159:0] rx_word;
  reg [159:0] delay_1;
  reg [159:0] delay_2;
  reg [159:0] delay_3;
  reg [159:0] delay_4;

  always @(posedge clk) begin
    rx_word <= rx_data;
    delay_1 <= rx_word;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
    delay_4 <= delay_3;
  end

  // reset edge and clock activity
  reg rst_delayed;
  reg rst_delayed_2;
  reg activity_flag;

  always @(posedge clk) begin
    rst_delayed <= rst;
    rst_delayed_2 <= rst_delayed;
    if (rst_delayed && !rst)
      activity_flag <= 1'b0;
    else
      activity_flag <= ~activity_flag;
  end

  assign activity = activity_flag;

  // marker compare at 16 offsets
  // A window is taken only when both of its words were presented after the
  // early reset ended: its older word is registered two edges after that.
  wire [319:0] window = {rx_word, delay_1};
  wire         window_taken = !rst && !rst_delayed && !rst_delayed_2;
  wire [15:0]  offset_match;

  reg          count_taken;
  reg [15:0]   match;

  genvar o;
  generate
    for (o = 0; o < 16; o = o + 1) begin : offset_compare
      wire [MARKER_BITS-1:0]       mismatch = window[10*o +: MARKER_BITS] ^ MARKER;
      reg  [CHUNKS*COUNT_BITS-1:0] counts;
      integer c;

      always @(posedge clk)
        for (c = 0; c < CHUNKS; c = c + 1)
          counts[c*COUNT_BITS +: COUNT_BITS] <= saturate(chunk_ones(mismatch, c));

      assign offset_match[o] = within_limit(counts);
    end
  endgenerate

  always @(posedge clk) begin
    count_taken <= window_taken;
    match <= count_taken ? offset_match : 16'd0;
  end

  // lowest matching offset
  reg       found;
  reg [3:0] found_offset;
  reg       locked_hit;
  reg [3:0] offset;
  integer   n;

  always @(posedge clk) begin
    found <= |match;
    found_offset <= 4'd0;
    for (n = 15; n >= 0; n = n - 1)
      if (match[n])
        found_offset <= n[3:0];
    locked_hit <= match[offset];
  end

  // frame lock
  reg        confirming;
  reg        framed;
  reg [12:0] word_count;
  reg [1:0]  miss_count;
  reg        oof_flag;

  wire at_marker = word_count == 13'd0;
  wire start_confirm = !confirming && !framed && found;
  wire gain_frame = confirming && at_marker && locked_hit;
  wire lose_frame = framed && at_marker && !locked_hit && miss_count == 2'd2;
  wire write_word = rx_enable && ((framed && !lose_frame) || gain_frame);

  always @(posedge clk)
    if (rst || !rx_enable) begin
      confirming <= 1'b0;
      framed <= 1'b0;
    end else begin
      if (start_confirm)
        confirming <= 1'b1;
      else if (at_marker)
        confirming <= 1'b0;
      if (gain_frame)
        framed <= 1'b1;
      else if (lose_frame)
        framed <= 1'b0;
    end

  always @(posedge clk)
    if (rst)
      word_count <= 13'd0;
    else if (start_confirm)
      word_count <= 13'd1;
    else if (word_count == FRAME_WORDS - 1)
      word_count <= 13'd0;
    else
      word_count <= word_count + 13'd1;

  always @(posedge clk)
    if (rst)
      offset <= 4'd0;
    else if (start_confirm)
      offset <= found_offset;

  always @(posedge clk)
    if (rst || !framed)
      miss_count <= 2'd0;
    else if (at_marker && locked_hit)
      miss_count <= 2'd0;
    else if (at_marker)
      miss_count <= miss_count + 2'd1;

  always @(posedge clk)
    if (rst_late)
      oof_flag <= 1'b0;
    else if (lose_frame && rx_enable && !rst)
      oof_flag <= ~oof_flag;

  assign in_frame = framed;
  assign oof_toggle = oof_flag;

  // symbol rotator, in step with the lock decision on the same window
  wire [309:0] lock_window = {delay_3[149:0], delay_4};
  wire [229:0] shift_80 = offset[3] ? lock_window[309:80] : lock_window[229:0];
  wire [189:0] shift_40 = offset[2] ? shift_80[229:40] : shift_80[189:0];
  wire [169:0] shift_20 = offset[1] ? shift_40[189:20] : shift_40[169:0];
  wire [159:0] rotated = offset[0] ? shift_20[169:10] : shift_20[159:0];

  reg [159:0] rot_data;
  reg [12:0]  rot_index;
  reg         rot_valid;

  always @(posedge clk) begin
    rot_data <= rotated;
    rot_index <= word_count;
    rot_valid <= !rst && write_word;
  end

  // word position
  wire rot_first = rot_index == 13'd0;
  wire rot_mfas_word = rot_index == 13'd5;
  wire rot_crc_word = rot_index == 13'd12;
  wire rot_crc_span = rot_index >= 13'd5 && rot_index <= 13'd11;

  // overhead crc
  reg  [15:0] crc;
  wire [15:0] crc_seed = rot_mfas_word ? 16'hffff : crc;
  wire [15:0] crc_update;
  wire        crc_good = crc == rot_data[15:0];

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : crc_bit
      localparam [175:0] TAPS = crc_taps(b);
      assign crc_update[b] = ^(TAPS & {rot_data, crc_seed});
    end
  endgenerate

  always @(posedge clk)
    if (rot_valid && rot_crc_span)
      crc <= crc_update;

  reg crc_err_flag;

  always @(posedge clk)
    if (rst_late)
      crc_err_flag <= 1'b0;
    else if (rot_valid && rot_crc_word && !crc_good)
      crc_err_flag <= ~crc_err_flag;

  assign crc_err_toggle = crc_err_flag;

  // multiframe lock
  reg       mf_lock;
  reg       mf_known;
  reg [1:0] mf_miss;
  reg [7:0] mf_previous;
  reg [7:0] mf_expect;

  wire [7:0] received_mfas = rot_data[7:0];

  always @(posedge clk)
    if (rst || !framed) begin
      mf_lock <= 1'b0;
      mf_known <= 1'b0;
      mf_miss <= 2'd0;
    end else if (rot_valid && rot_mfas_word) begin
      mf_known <= 1'b1;
      if (mf_lock) begin
        if (received_mfas == mf_expect)
          mf_miss <= 2'd0;
        else if (mf_miss == 2'd2)
          mf_lock <= 1'b0;
        else
          mf_miss <= mf_miss + 2'd1;
      end else if (mf_known && received_mfas == mf_previous + 8'd1) begin
        mf_lock <= 1'b1;
        mf_miss <= 2'd0;
      end
    end

  always @(posedge clk)
    if (rot_valid && rot_mfas_word) begin
      mf_previous <= received_mfas;
      if (mf_lock)
        mf_expect <= mf_expect + 8'd1;
      else
        mf_expect <= received_mfas + 8'd1;
    end

  assign mf_locked = mf_lock;

  // output word and marker bits
  reg [159:0] out_data;
  reg [31:0]  out_marker;
  reg         out_valid;

  // the frame's lock flag and expected mfas are taken at word 0 and held in the marker register
  wire       frame_locked = rot_first ? mf_lock : out_marker[4];
  wire [7:0] frame_mfas = rot_first ? (mf_lock ? mf_expect : 8'd0) : out_marker[15:8];
  wire       mf_start = rot_first && mf_lock && mf_expect[2:0] == 3'd0;
  wire       crc_ok = rot_crc_word && crc_good;

  always @(posedge clk) begin
    out_data <= rot_data;
    out_marker <= {3'd0, rot_index, frame_mfas, 3'd0, frame_locked, crc_ok, rot_crc_word, mf_start, rot_first};
    out_valid <= !rst && rot_valid;
  end

  assign word_data = out_data;
  assign word_marker = out_marker;
  assign word_valid = out_valid;

endmodule
