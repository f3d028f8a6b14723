package foht_model;

  // frame format
  localparam int WORD_BITS = 160;
  localparam int FRAME_WORDS = 4352;
  localparam int MF_FRAMES = 8;
  localparam int OH_FIRST = 5;
  localparam int CRC_WORD = 12;
  localparam int PAYLOAD_FIRST = 13;
  localparam logic [119:0] AM_PATTERN = 120'h9176d2661d9952581676efa426ade2;

  // group alignment
  localparam int SKEW_LIMIT_CYCLES = 152;
  localparam int UNDERFLOW_CYCLES = 16;
  localparam int LOST_CYCLES = 16;
  localparam int BUFFER_WORDS = 128;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_GID = 16'h0008;
  localparam logic [15:0] ADDR_PID = 16'h000C;
  localparam logic [15:0] ADDR_MAP = 16'h0010;
  localparam logic [15:0] ADDR_AVAIL = 16'h0014;
  localparam logic [15:0] ADDR_CONFIG_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_ALIGN_LOSS = 16'h0140;
  localparam logic [15:0] ADDR_SKEW_ALARM = 16'h0144;
  localparam logic [15:0] ADDR_OH_MISMATCH = 16'h0148;
  localparam logic [15:0] ADDR_MEMBER_LOST = 16'h014C;

  localparam logic [31:0] ID_VALUE = 32'h464F4854;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000001F;
  localparam logic [31:0] PID_DEFAULT = 32'h03020100;
  localparam logic [31:0] MAP_DEFAULT = 32'h03020100;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h00004000;
  localparam logic [31:0] CONFIG_STATUS_AFTER_RESET = 32'h0000001F;

  // status fields
  localparam int STATUS_ALIGNED = 12;
  localparam int STATUS_SKEW_ALARM = 13;
  localparam int STATUS_RPF = 14;
  localparam int STATUS_OH_MISMATCH = 15;

  function automatic logic [15:0] addr_crc_err(int member);
    return 16'h0100 + 16'(member * 16);
  endfunction

  function automatic logic [15:0] addr_oof(int member);
    return 16'h0104 + 16'(member * 16);
  endfunction

  function automatic logic [15:0] addr_ovf(int member);
    return 16'h0108 + 16'(member * 16);
  endfunction

  function automatic bit is_counter(logic [15:0] addr);
    if (addr >= 16'h0100 && addr < 16'h0140)
      return addr[3:0] != 4'hC;
    return addr >= 16'h0140 && addr <= 16'h014C && addr[1:0] == 2'b00;
  endfunction

  // writable bits of each configuration register, zero for the rest of the map
  function automatic logic [31:0] write_mask(logic [15:0] addr);
    case (addr)
      ADDR_CONTROL: return 32'h0000001F;
      ADDR_GID: return 32'h000FFFFF;
      ADDR_PID: return 32'hFFFFFFFF;
      ADDR_MAP: return 32'hFFFFFFFF;
      ADDR_AVAIL: return 32'h000000FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return CONTROL_DEFAULT;
      ADDR_PID: return PID_DEFAULT;
      ADDR_MAP: return MAP_DEFAULT;
      ADDR_CONFIG_STATUS: return CONFIG_STATUS_AFTER_RESET;
      ADDR_STATUS: return STATUS_AFTER_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // value once every domain has taken the defaults sent after a management reset
  function automatic logic [31:0] settled_value(logic [15:0] addr);
    return addr == ADDR_CONFIG_STATUS ? 32'h0 : reset_value(addr);
  endfunction

  // counters saturate, and a clear in the cycle of an event leaves one
  function automatic logic [15:0] counter_next(logic [15:0] value, int events, bit clear);
    int sum;
    sum = (clear ? 0 : int'(value)) + events;
    return sum > 16'hFFFF ? 16'hFFFF : 16'(sum);
  endfunction

  // overhead of one frame
  typedef struct packed {
    logic [7:0] osmc;
    logic [19:0] gid;
    logic [7:0] pid;
    logic [31:0] map;
    logic [7:0] avail;
    logic [63:0] fcc;
    logic [7:0] mfas_error;
  } overhead_t;

  typedef struct packed {
    logic [19:0] gid;
    logic [31:0] pid;
    logic [31:0] map;
    logic [7:0] avail;
  } config_t;

  function automatic config_t config_default();
    config_t cfg;
    cfg.gid = '0;
    cfg.pid = PID_DEFAULT;
    cfg.map = MAP_DEFAULT;
    cfg.avail = '0;
    return cfg;
  endfunction

  function automatic bit overhead_matches(overhead_t oh, config_t cfg, int member);
    return oh.gid == cfg.gid && oh.pid == cfg.pid[8*member +: 8] && oh.map == cfg.map && oh.avail == cfg.avail;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // deterministic content of payload and reserved words
  function automatic logic [159:0] filler_word(int member, logic [7:0] mfas, int index);
    logic [159:0] word;
    logic [31:0] seed;
    seed = {member[1:0], 1'b0, mfas, 8'h5a, index[12:0]};
    for (int lane = 0; lane < 5; lane++)
      word[32*lane +: 32] = mix32(seed ^ (32'h9e3779b9 * (lane + 1)));
    return word;
  endfunction

  function automatic logic [159:0] oh0_word(overhead_t oh, logic [7:0] mfas);
    logic [159:0] word;
    word = '0;
    word[7:0] = mfas ^ oh.mfas_error;
    word[15:8] = oh.osmc;
    word[35:16] = oh.gid;
    word[43:36] = oh.pid;
    word[75:44] = oh.map;
    word[83:76] = oh.avail;
    return word;
  endfunction

  function automatic logic [159:0] oh1_word(overhead_t oh);
    logic [159:0] word;
    word = '0;
    word[63:0] = oh.fcc;
    return word;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [159:0] word);
    logic feedback;
    for (int i = 0; i < WORD_BITS; i++) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // overhead words OH0 to OH6
  function automatic logic [159:0] overhead_word(int member, logic [7:0] mfas, int index, overhead_t oh);
    if (index == OH_FIRST)
      return oh0_word(oh, mfas);
    if (index == OH_FIRST + 1)
      return oh1_word(oh);
    return filler_word(member, mfas, index);
  endfunction

  function automatic logic [15:0] overhead_crc(int member, logic [7:0] mfas, overhead_t oh);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = OH_FIRST; index < CRC_WORD; index++)
      crc = crc16_word(crc, overhead_word(member, mfas, index, oh));
    return crc;
  endfunction

  // a frame word before line errors; index 0 to 4351
  function automatic logic [159:0] frame_word(int member, logic [7:0] mfas, int index, overhead_t oh,
                                               bit am_bad, bit crc_bad, logic [119:0] marker_errors);
    logic [159:0] word;
    logic [15:0] crc;
    word = '0;
    if (index == 0) begin
      word[119:0] = AM_PATTERN ^ marker_errors;
      if (am_bad)
        word[31:0] = ~word[31:0];
    end else if (index >= OH_FIRST && index < CRC_WORD)
      word = overhead_word(member, mfas, index, oh);
    else if (index == CRC_WORD) begin
      crc = overhead_crc(member, mfas, oh);
      word = filler_word(member, mfas, index);
      word[15:0] = crc_bad ? crc ^ 16'h0401 : crc;
    end else if (index >= PAYLOAD_FIRST)
      word = filler_word(member, mfas, index);
    return word;
  endfunction

  // mismatches between the marker and window bits 10*o to 10*o + marker_bits - 1
  function automatic int marker_mismatches(logic [319:0] window, int o, int marker_bits);
    logic [119:0] bits;
    logic [119:0] mask;
    bits = 120'(window >> (10 * o));
    mask = (120'd1 << marker_bits) - 120'd1;
    return $countones((bits ^ AM_PATTERN) & mask);
  endfunction

  // the pin word of a member whose frame starts 10*offset bits into the word
  function automatic logic [159:0] pin_word(logic [159:0] current, logic [159:0] previous, int offset);
    if (offset == 0)
      return current;
    return (current << (10 * offset)) | (previous >> (WORD_BITS - 10 * offset));
  endfunction

  // marker bits of a written word, member multiframe locked
  function automatic logic [31:0] marker_bits(logic [7:0] mfas, int index, bit crc_ok);
    logic [31:0] marker;
    marker = '0;
    marker[0] = index == 0;
    marker[1] = index == 0 && mfas[2:0] == 3'd0;
    marker[2] = index == CRC_WORD;
    marker[3] = index == CRC_WORD && crc_ok;
    marker[4] = 1'b1;
    marker[15:8] = mfas;
    marker[28:16] = 13'(index);
    return marker;
  endfunction

  // next word position in a member stream
  function automatic void advance(ref logic [7:0] mfas, ref int index);
    if (index == FRAME_WORDS - 1) begin
      index = 0;
      mfas = mfas + 8'd1;
    end else
      index = index + 1;
  endfunction

  // a multiframe-start set aligns when its spread is within the limit
  function automatic bit window_complete(real spread_ns, real core_period_ns);
    return spread_ns / core_period_ns <= real'(SKEW_LIMIT_CYCLES);
  endfunction

endpackage
