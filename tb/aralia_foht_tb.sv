`timescale 1ns/1ps

// MARKER_BITS must equal the default of aralia_foht: the bench never
// overrides the design's parameters and cannot read them.
module aralia_foht_tb #(
  parameter int MARKER_BITS = 63
);
  import foht_model::*;

  localparam int MARKER_ALLOWANCE = MARKER_BITS / 16;

  string test_name = "workload";
  real core_period = 0.941;
  real watchdog_ns = 400000.0;
  bit checks_on = 1'b0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic clk_rx [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic rst_rx_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real rx_period [4] = '{1.431, 1.431, 1.431, 1.431};
  real rx_phase [4] = '{0.213, 0.571, 0.902, 1.318};
  bit rx_clock_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit core_clock_run = 1'b1;
  // a tester's scan clock may run in func, where every clock mux must ignore it
  logic scan_clk = 1'b0;

  // dut ports
  logic [159:0] rx_data [4] = '{160'd0, 160'd0, 160'd0, 160'd0};
  logic [63:0] tod = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [543:0] ft_in = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [543:0] ft_out;
  wire [639:0] grp_data;
  wire [127:0] grp_marker;
  wire grp_valid;
  wire txf_rpf;
  wire txf_fcc_valid;
  wire [1:0] txf_fcc_member;
  wire [7:0] txf_fcc_data;
  wire txf_osmc_valid;
  wire [1:0] txf_osmc_member;
  wire [7:0] txf_osmc_data;
  wire txf_tod_valid;
  wire [63:0] txf_tod_stamp;

  aralia_foht dut (
    .clk_rx0(clk_rx[0]), .clk_rx1(clk_rx[1]), .clk_rx2(clk_rx[2]), .clk_rx3(clk_rx[3]),
    .rst_rx0_n(rst_rx_n[0]), .rst_rx1_n(rst_rx_n[1]), .rst_rx2_n(rst_rx_n[2]), .rst_rx3_n(rst_rx_n[3]),
    .rx0_data(rx_data[0]), .rx1_data(rx_data[1]), .rx2_data(rx_data[2]), .rx3_data(rx_data[3]),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_mgmt(clk_mgmt), .rst_mgmt_n(rst_mgmt_n),
    .tod(tod),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .ft_in(ft_in), .ft_out(ft_out),
    .grp_data(grp_data), .grp_marker(grp_marker), .grp_valid(grp_valid),
    .txf_rpf(txf_rpf),
    .txf_fcc_valid(txf_fcc_valid), .txf_fcc_member(txf_fcc_member), .txf_fcc_data(txf_fcc_data),
    .txf_osmc_valid(txf_osmc_valid), .txf_osmc_member(txf_osmc_member), .txf_osmc_data(txf_osmc_data),
    .txf_tod_valid(txf_tod_valid), .txf_tod_stamp(txf_tod_stamp),
    .scan_in('0), .scan_out(), .scan_en(1'b0), .test_mode(1'b0), .scan_clk(scan_clk)
  );

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  // clock generators
  // Edges are placed on an absolute time grid, so the 1 ps rounding of each
  // half period never accumulates into a frequency error.
  initial begin : core_clock
    real next_edge;
    real step;
    next_edge = 0.35;
    forever begin
      step = next_edge - $realtime;
      if (step > 0.0)
        #(step);
      if (core_clock_run)
        clk_core = ~clk_core;
      else begin
        clk_core = 1'b0;
        wait (core_clock_run);
        next_edge = $realtime;
      end
      next_edge = next_edge + core_period / 2.0;
    end
  end

  // 100 MHz, on no other clock's grid
  initial begin : test_clock
    #1.3;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  initial begin : mgmt_clock
    forever begin
      #2.0 clk_mgmt = ~clk_mgmt;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : member
    initial begin : member_clock
      real next_edge;
      real step;
      next_edge = rx_phase[k];
      forever begin
        step = next_edge - $realtime;
        if (step > 0.0)
          #(step);
        if (rx_clock_run[k])
          clk_rx[k] = ~clk_rx[k];
        else begin
          clk_rx[k] = 1'b0;
          wait (rx_clock_run[k]);
          next_edge = $realtime;
        end
        next_edge = next_edge + rx_period[k] / 2.0;
      end
    end

    always @(negedge clk_rx[k])
      rx_data[k] = member_word(k);
  end

  // member streams
  bit s_on [4];
  bit s_mute [4];
  logic [7:0] s_mfas [4];
  int s_index [4];
  int s_offset [4];
  logic [159:0] s_prev [4];
  overhead_t s_oh [4];
  bit s_am_bad [4];
  bit s_crc_bad [4];
  logic [19:0] st_gid [4] = '{20'd0, 20'd0, 20'd0, 20'd0};
  logic [7:0] st_pid [4] = '{8'd0, 8'd1, 8'd2, 8'd3};
  logic [31:0] st_map [4] = '{MAP_DEFAULT, MAP_DEFAULT, MAP_DEFAULT, MAP_DEFAULT};
  logic [7:0] st_avail [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  // fault bits of one upcoming frame
  localparam int FAULT_AM = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_GID = 2;
  localparam int FAULT_PID = 3;
  localparam int FAULT_MAP = 4;
  localparam int FAULT_AVAIL = 5;
  localparam int FAULT_MFAS = 6;
  logic [6:0] fault [4][256];

  // what each sent frame carried
  overhead_t hist_oh [4][256];
  bit hist_am_bad [4][256];
  bit hist_crc_bad [4][256];
  bit hist_oh_error [4][256];
  real hist_time [4][256];

  // marker errors and fake markers
  // Fake marker j of a frame is the whole marker pattern placed in words
  // FAKE_FIRST + FAKE_SPACING*j and the next, between zero words, so that the
  // search sees it at window offset j whatever the stream offset.
  localparam int FAKE_FIRST = FRAME_WORDS - 360;
  localparam int FAKE_SPACING = 20;
  logic [119:0] marker_error_plan [4][256];
  logic [119:0] s_marker_errors [4];
  logic [119:0] hist_marker_errors [4][256];
  logic [159:0] fake_words [int];
  int fake_plan [int];
  bit search_check = 1'b0;
  logic [159:0] s_prev_pin [4];
  int near_misses [4] = '{0, 0, 0, 0};

  // line errors
  bit ber_on = 1'b0;
  bit errors_sent = 1'b0;
  real ber = 2.0e-4;
  longint err_gap [4];
  logic [159:0] err_mask [int];

  function automatic int error_key(int member, logic [7:0] mfas, int index);
    return (member << 21) | (int'(mfas) << 13) | index;
  endfunction

  function automatic longint error_gap();
    real u;
    u = (real'($urandom) + 1.0) / 4294967297.0;
    return longint'($floor($ln(u) / $ln(1.0 - ber)));
  endfunction

  function automatic logic [159:0] line_errors(int member, logic [7:0] mfas, int index);
    logic [159:0] mask;
    int key;
    mask = '0;
    while (err_gap[member] < WORD_BITS) begin
      mask[err_gap[member]] = 1'b1;
      err_gap[member] = err_gap[member] + 1 + error_gap();
    end
    err_gap[member] = err_gap[member] - WORD_BITS;
    key = error_key(member, mfas, index);
    if (mask != '0) begin
      err_mask[key] = mask;
      errors_sent = 1'b1;
      if ((index >= OH_FIRST && index < CRC_WORD) || (index == CRC_WORD && mask[15:0] != '0))
        hist_oh_error[member][mfas] = 1'b1;
    end else if (err_mask.exists(key))
      err_mask.delete(key);
    return mask;
  endfunction

  // exactly MARKER_ALLOWANCE errors among the compared bits, spread or in a run
  function automatic logic [119:0] error_pattern(int member, int o, bit clustered);
    logic [119:0] mask;
    logic [31:0] hash;
    int step;
    int first;
    mask = '0;
    hash = mix32({8'(member), 8'(o), 7'd0, clustered, 8'h3c});
    if (clustered) begin
      first = int'(hash % 32'(MARKER_BITS - MARKER_ALLOWANCE + 1));
      for (int i = 0; i < MARKER_ALLOWANCE; i++)
        mask[first + i] = 1'b1;
    end else begin
      step = MARKER_BITS / MARKER_ALLOWANCE;
      first = int'(hash % 32'(step));
      for (int i = 0; i < MARKER_ALLOWANCE; i++)
        mask[first + i * step] = 1'b1;
    end
    return mask;
  endfunction

  // the same with one error too many, placed next to the others in odd rounds
  function automatic logic [119:0] one_error_more(logic [119:0] mask, int member, int o, int round);
    int position;
    int lowest;
    int highest;
    lowest = -1;
    highest = -1;
    for (int i = 0; i < MARKER_BITS; i++)
      if (mask[i]) begin
        if (lowest < 0)
          lowest = i;
        highest = i;
      end
    if (round % 2 == 1 && lowest > 0)
      position = lowest - 1;
    else if (round % 2 == 1 && highest < MARKER_BITS - 1)
      position = highest + 1;
    else begin
      position = int'(mix32({8'(member), 8'(o), 8'(round), 8'h5e}) % 32'(MARKER_BITS));
      while (mask[position])
        position = (position + 1) % MARKER_BITS;
    end
    mask[position] = 1'b1;
    return mask;
  endfunction

  function automatic logic [119:0] fake_errors(int member, int o, int round);
    return one_error_more(error_pattern(member, o, round % 2 == 1), member, o, round);
  endfunction

  function automatic int word_key(int member, logic [7:0] mfas, int index);
    return (member << 21) | (int'(mfas) << 13) | index;
  endfunction

  // Fake j sits at symbol (j - stream offset) mod 16 of its two words, so that
  // the search sees it at window offset j, in the window whose previous word
  // holds its start.
  task automatic arm_fakes(int member, logic [7:0] mfas, int round, int stream_offset);
    int first;
    int symbol;
    logic [119:0] errors;
    logic [319:0] span;
    for (int j = 0; j < 16; j++) begin
      first = FAKE_FIRST + FAKE_SPACING * j;
      symbol = (j - stream_offset + 16) % 16;
      errors = fake_errors(member, j, round);
      span = '0;
      span[10 * symbol +: 120] = AM_PATTERN ^ errors;
      fake_words[word_key(member, mfas, first - 1)] = '0;
      fake_words[word_key(member, mfas, first)] = span[159:0];
      fake_words[word_key(member, mfas, first + 1)] = span[319:160];
      fake_words[word_key(member, mfas, first + 2)] = '0;
      fake_plan[word_key(member, mfas, first + (symbol + stream_offset < 16 ? 1 : 2))] = 256 * j + $countones(errors);
    end
  endtask

  function automatic bit is_fake(int member, logic [7:0] mfas, int index);
    return index >= FAKE_FIRST - 1 && fake_words.exists(word_key(member, mfas, index));
  endfunction

  // Reference search over the windows around markers and fakes: the only
  // near matches (at most one error more than allowed) must be the planned
  // ones, with exactly the planned error count. Payload windows are left out
  // for speed; random data comes that near with a probability below 1e-12.
  // The check has its own process, because Verilator clears the wide locals
  // of every function inlined into a process each time that process runs.
  event search_due [4];
  logic [319:0] search_window [4];
  int search_planned [4];
  int search_mfas [4];
  int search_index [4];

  for (genvar k = 0; k < 4; k++) begin : reference_search
    always @(search_due[k]) begin
      int count;
      for (int o = 0; o < 16; o++) begin
        count = marker_mismatches(search_window[k], o, MARKER_BITS);
        if (o == search_planned[k] / 256) begin
          if (count != search_planned[k] % 256)
            fail($sformatf("stimulus: member %0d marker at offset %0d has %0d errors, planned %0d", k, o, count,
                           search_planned[k] % 256));
          if (count > MARKER_ALLOWANCE)
            near_misses[k]++;
        end else if (count <= MARKER_ALLOWANCE + 1)
          fail($sformatf("stimulus: member %0d word %0d/%0d has an unplanned near match at offset %0d", k,
                         search_mfas[k], search_index[k], o));
      end
    end
  end

  function automatic void request_search_check(int k, logic [7:0] mfas, int index, logic [159:0] pin);
    search_window[k] = {pin, s_prev_pin[k]};
    search_planned[k] = -256;
    if (index == 1 && !s_am_bad[k])
      search_planned[k] = 256 * s_offset[k] + $countones(s_marker_errors[k]);
    else if (fake_plan.exists(word_key(k, mfas, index)))
      search_planned[k] = fake_plan[word_key(k, mfas, index)];
    search_mfas[k] = int'(mfas);
    search_index[k] = index;
    -> search_due[k];
  endfunction

  function automatic overhead_t frame_overhead(int member, logic [7:0] mfas, logic [6:0] faults);
    overhead_t oh;
    logic [31:0] bits;
    bits = mix32({member[1:0], 6'd0, mfas, 16'hc0de});
    oh.osmc = bits[7:0];
    oh.gid = st_gid[member] ^ (faults[FAULT_GID] ? 20'h00100 : 20'h0);
    oh.pid = st_pid[member] ^ (faults[FAULT_PID] ? 8'h10 : 8'h0);
    oh.map = st_map[member] ^ (faults[FAULT_MAP] ? 32'h00400000 : 32'h0);
    oh.avail = st_avail[member] ^ (faults[FAULT_AVAIL] ? 8'h01 : 8'h0);
    oh.fcc = {mix32(bits ^ 32'h1234), mix32(bits ^ 32'h5678)};
    oh.mfas_error = faults[FAULT_MFAS] ? 8'h40 : 8'h00;
    return oh;
  endfunction

  function automatic logic [159:0] member_word(int k);
    logic [159:0] word;
    logic [159:0] pin;
    logic [7:0] mfas;
    int index;
    logic [6:0] faults;
    if (!s_on[k]) begin
      s_prev[k] = '0;
      s_prev_pin[k] = '0;
      return '0;
    end
    mfas = s_mfas[k];
    index = s_index[k];
    if (index == 0) begin
      faults = fault[k][mfas];
      fault[k][mfas] = '0;
      s_oh[k] = frame_overhead(k, mfas, faults);
      s_am_bad[k] = faults[FAULT_AM];
      s_crc_bad[k] = faults[FAULT_CRC];
      s_marker_errors[k] = marker_error_plan[k][mfas];
      marker_error_plan[k][mfas] = '0;
      hist_marker_errors[k][mfas] = s_marker_errors[k];
      hist_oh[k][mfas] = s_oh[k];
      hist_am_bad[k][mfas] = faults[FAULT_AM];
      hist_crc_bad[k][mfas] = faults[FAULT_CRC];
      hist_oh_error[k][mfas] = 1'b0;
      hist_time[k][mfas] = $realtime;
    end
    if (is_fake(k, mfas, index))
      word = fake_words[word_key(k, mfas, index)];
    else
      word = frame_word(k, mfas, index, s_oh[k], s_am_bad[k], s_crc_bad[k], s_marker_errors[k]);
    if (ber_on)
      word = word ^ line_errors(k, mfas, index);
    pin = s_mute[k] ? '0 : pin_word(word, s_prev[k], s_offset[k]);
    s_prev[k] = s_mute[k] ? '0 : word;
    if (search_check && (index <= 2 || index >= FAKE_FIRST - 2))
      request_search_check(k, mfas, index, pin);
    s_prev_pin[k] = pin;
    if (index == FRAME_WORDS - 1) begin
      s_index[k] = 0;
      s_mfas[k] = mfas + 8'd1;
    end else
      s_index[k] = index + 1;
    return pin;
  endfunction

  function automatic logic [159:0] expected_word(int k, logic [7:0] mfas, int index);
    logic [159:0] word;
    int key;
    if (is_fake(k, mfas, index))
      word = fake_words[word_key(k, mfas, index)];
    else
      word = frame_word(k, mfas, index, hist_oh[k][mfas], hist_am_bad[k][mfas], hist_crc_bad[k][mfas],
                        hist_marker_errors[k][mfas]);
    if (errors_sent) begin
      key = error_key(k, mfas, index);
      if (err_mask.exists(key))
        word = word ^ err_mask[key];
    end
    return word;
  endfunction

  // reset models, three rising edges from the pin
  logic [2:0] core_sync = '0;
  logic [2:0] mgmt_sync = '0;
  always @(posedge clk_core)
    core_sync <= {core_sync[1:0], rst_core_n};
  wire core_up = core_sync[2];

  // register port protocol
  bit mgmt_ack_expected = 1'b0;
  bit mgmt_write_taken = 1'b0;
  bit mgmt_ack_seen = 1'b0;
  longint mgmt_cycle = 0;
  always @(posedge clk_mgmt) begin
    mgmt_cycle++;
    mgmt_ack_expected <= mgmt_sync[2] && reg_req && !mgmt_ack_seen;
    if (mgmt_sync[2] && reg_req && !mgmt_ack_seen)
      mgmt_write_taken <= reg_write;
    mgmt_sync <= {mgmt_sync[1:0], rst_mgmt_n};
  end

  always @(negedge clk_mgmt) begin
    if (checks_on) begin
      if (reg_ack !== mgmt_ack_expected)
        fail($sformatf("reg_ack is %b, expected %b", reg_ack, mgmt_ack_expected));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata 0x%08x without reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && mgmt_write_taken && reg_rdata !== 32'h0)
        fail($sformatf("write acknowledge with reg_rdata 0x%08x", reg_rdata));
    end
    mgmt_ack_seen = reg_ack === 1'b1;
  end

  // group checker state
  longint core_cycle = 0;
  int core_down_cycles = 0;
  bit chk_started = 1'b0;
  logic [7:0] chk_mfas = '0;
  int chk_index = 0;
  int idle_cycles = 0;
  int realign_count = 0;
  logic [7:0] align_mfas [$];
  bit allow_realign = 1'b1;
  bit expect_no_valid = 1'b0;
  int slip_words = 0;
  int forbid_mfas = -1;
  logic [639:0] hold_data = '0;
  logic [127:0] hold_marker = '0;
  logic [15:0] chk_crc [4];
  bit chk_crc_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [159:0] chk_oh0 [4];
  logic [159:0] chk_oh1 [4];
  int check_count = 0;
  int good_check_count = 0;
  int mismatch_count = 0;
  bit last_check_mismatch = 1'b0;
  longint group_words = 0;

  // throughput window
  bit tp_on = 1'b0;
  longint tp_words = 0;
  real tp_first = 0.0;
  real tp_last = 0.0;

  // overhead expectations
  config_t cfg_model = config_default();
  real cfg_settled_at = 0.0;
  typedef struct packed {
    logic [1:0] member;
    logic [7:0] data;
  } stream_byte_t;
  stream_byte_t fcc_expect [$];
  stream_byte_t osmc_expect [$];
  longint fcc_due = 0;
  longint osmc_due = 0;
  longint rpf_fall_at = -1;
  longint rpf_zero_at = -1;
  longint rpf_zero_until = -1;
  longint rpf_one_at = -1;
  longint rpf_one_until = -1;
  longint rpf_fell_at = -1;
  longint rpf_rose_at = -1;
  longint check_at [256] = '{default: -1};
  bit prev_rpf = 1'b1;

  // One after a good overhead check with no status fault since, else zero.
  // A check against a configuration that is still changing leaves it open (-1).
  int good_run = 0;

  // feed-through and time of day
  logic [543:0] ft_history [2];
  int ft_driven = 0;

  function automatic void check_stream_byte(string name, bit valid, logic [1:0] member, logic [7:0] data,
                                            ref stream_byte_t expect_queue [$], ref longint due);
    stream_byte_t expected;
    if (valid) begin
      if (expect_queue.size() == 0)
        fail($sformatf("unexpected %s byte 0x%02x from member %0d", name, data, member));
      expected = expect_queue.pop_front();
      if (expected.member != member || expected.data != data)
        fail($sformatf("%s byte member %0d data 0x%02x, expected member %0d data 0x%02x",
                       name, member, data, expected.member, expected.data));
      due = core_cycle + 1;
    end else if (expect_queue.size() != 0 && core_cycle >= due)
      fail($sformatf("%s byte missing, %0d still queued", name, expect_queue.size()));
  endfunction

  function automatic void overhead_check(logic [7:0] mfas, bit crc_ok [4]);
    bit all_judged;
    bit mismatch;
    logic [159:0] oh0;
    bit fcc_empty;
    bit osmc_empty;
    all_judged = 1'b1;
    mismatch = 1'b0;
    fcc_empty = fcc_expect.size() == 0;
    osmc_empty = osmc_expect.size() == 0;
    for (int k = 0; k < 4; k++) begin
      if (!crc_ok[k])
        all_judged = 1'b0;
      else begin
        oh0 = chk_oh0[k];
        if (oh0[35:16] != cfg_model.gid || oh0[43:36] != cfg_model.pid[8*k +: 8] ||
            oh0[75:44] != cfg_model.map || oh0[83:76] != cfg_model.avail)
          mismatch = 1'b1;
        for (int b = 0; b < 8; b++)
          fcc_expect.push_back({2'(k), chk_oh1[k][8*b +: 8]});
        osmc_expect.push_back({2'(k), oh0[15:8]});
      end
    end
    if (fcc_empty)
      fcc_due = core_cycle + 5;
    if (osmc_empty)
      osmc_due = core_cycle + 5;
    check_count++;
    check_at[mfas] = core_cycle;
    if ($realtime < cfg_settled_at) begin
      if (all_judged && good_run != 0)
        rpf_fall_at = core_cycle + 1;
      good_run = all_judged ? -1 : 0;
      return;
    end
    last_check_mismatch = mismatch;
    if (mismatch) begin
      mismatch_count++;
      rpf_one_at = core_cycle + 1;
      rpf_one_until = core_cycle + 6;
      good_run = 0;
    end else if (all_judged) begin
      good_check_count++;
      if (good_run != 0)
        rpf_fall_at = core_cycle + 1;
      if (good_run == 1) begin
        rpf_zero_at = core_cycle + 1;
        rpf_zero_until = core_cycle + 8;
      end
      good_run = 1;
    end else
      good_run = 0;
  endfunction

  // a group word whose members sit at different positions is taken only while
  // the test allows it, each member against its own position.
  function automatic void check_slipped_word(logic [31:0] marker [4]);
    logic [7:0] mfas;
    int index;
    logic [159:0] expected;
    slip_words--;
    for (int k = 0; k < 4; k++) begin
      mfas = marker[k][15:8];
      index = int'(marker[k][28:16]);
      expected = expected_word(k, mfas, index);
      if (grp_data[160*k +: 160] != expected)
        fail($sformatf("member %0d word %0d/%0d data %h, expected %h", k, mfas, index,
                       grp_data[160*k +: 160], expected));
    end
    if (txf_tod_valid === 1'b1)
      fail("time stamp with a slipped group word");
    chk_started = 1'b0;
    idle_cycles = 0;
    hold_data = grp_data;
    hold_marker = grp_marker;
    group_words++;
  endfunction

  function automatic void check_group_word();
    logic [31:0] marker [4];
    logic [7:0] mfas;
    int index;
    logic [7:0] next_mfas;
    int next_index;
    logic [159:0] expected;
    bit crc_ok [4];
    bit all_mf_start;

    for (int k = 0; k < 4; k++)
      marker[k] = grp_marker[32*k +: 32];
    mfas = marker[0][15:8];
    index = int'(marker[0][28:16]);
    for (int k = 1; k < 4; k++)
      if (marker[k][15:8] != mfas || int'(marker[k][28:16]) != index) begin
        if (slip_words == 0)
          fail($sformatf("member %0d word at multiframe position %0d/%0d, member 0 at %0d/%0d",
                         k, marker[k][15:8], marker[k][28:16], mfas, index));
        check_slipped_word(marker);
        return;
      end
    if (index >= FRAME_WORDS)
      fail($sformatf("word index %0d out of range", index));
    if (forbid_mfas == int'(mfas))
      fail($sformatf("a word of frame %0d was written after its marker missed", mfas));

    // sequence
    next_mfas = chk_mfas;
    next_index = chk_index + 1;
    if (next_index == FRAME_WORDS) begin
      next_index = 0;
      next_mfas = chk_mfas + 8'd1;
    end
    if (!(chk_started && mfas == next_mfas && index == next_index)) begin
      if (!(index == 0 && mfas[2:0] == 3'd0))
        fail($sformatf("group word %0d/%0d breaks the sequence after %0d/%0d", mfas, index, chk_mfas, chk_index));
      if (chk_started && idle_cycles < 16)
        fail($sformatf("realigned to %0d after only %0d idle cycles", mfas, idle_cycles));
      if (!allow_realign && realign_count > 0)
        fail($sformatf("unexpected realignment to multiframe %0d", mfas));
      realign_count++;
      align_mfas.push_back(mfas);
      good_run = 0;
      for (int k = 0; k < 4; k++)
        chk_crc_valid[k] = 1'b0;
    end
    chk_started = 1'b1;
    chk_mfas = mfas;
    chk_index = index;
    idle_cycles = 0;

    // data, overhead and markers
    all_mf_start = 1'b1;
    for (int k = 0; k < 4; k++) begin
      expected = expected_word(k, mfas, index);
      if (grp_data[160*k +: 160] != expected)
        fail($sformatf("member %0d word %0d/%0d data %h, expected %h", k, mfas, index,
                       grp_data[160*k +: 160], expected));
      if (index == OH_FIRST) begin
        chk_crc[k] = 16'hFFFF;
        chk_crc_valid[k] = 1'b1;
        chk_oh0[k] = expected;
      end
      if (index == OH_FIRST + 1)
        chk_oh1[k] = expected;
      if (index >= OH_FIRST && index < CRC_WORD)
        chk_crc[k] = crc16_word(chk_crc[k], expected);
      crc_ok[k] = index == CRC_WORD && chk_crc_valid[k] && chk_crc[k] == expected[15:0];
      if (marker[k] != marker_bits(mfas, index, crc_ok[k]))
        fail($sformatf("member %0d word %0d/%0d marker %h, expected %h", k, mfas, index, marker[k],
                       marker_bits(mfas, index, crc_ok[k])));
      all_mf_start = all_mf_start && marker[k][1];
    end
    if (index == CRC_WORD && chk_crc_valid[0])
      overhead_check(mfas, crc_ok);

    // time of day
    if (all_mf_start) begin
      if (txf_tod_valid !== 1'b1)
        fail($sformatf("no time stamp with multiframe start %0d", mfas));
      if (txf_tod_stamp != tod)
        fail($sformatf("time stamp %h, expected %h", txf_tod_stamp, tod));
    end else if (txf_tod_valid === 1'b1)
      fail("time stamp without a multiframe start");

    hold_data = grp_data;
    hold_marker = grp_marker;
    group_words++;
    if (tp_on) begin
      if (tp_words == 0)
        tp_first = $realtime;
      tp_words++;
      tp_last = $realtime;
    end
  endfunction

  function automatic void check_core_cycle();
    if (prev_rpf && txf_rpf === 1'b0)
      rpf_fell_at = core_cycle;
    if (!prev_rpf && txf_rpf === 1'b1)
      rpf_rose_at = core_cycle;

    if (!core_up) begin
      core_down_cycles++;
      chk_started = 1'b0;
      hold_data = '0;
      hold_marker = '0;
      idle_cycles = 0;
      fcc_expect.delete();
      osmc_expect.delete();
      rpf_fall_at = -1;
      rpf_zero_at = -1;
      rpf_zero_until = -1;
      rpf_one_at = -1;
      rpf_one_until = -1;
      good_run = 0;
      if (core_down_cycles > 2) begin
        if (grp_valid !== 1'b0 || txf_fcc_valid !== 1'b0 || txf_osmc_valid !== 1'b0 || txf_tod_valid !== 1'b0)
          fail("a valid output during core reset");
        if (txf_rpf !== 1'b1)
          fail("txf_rpf low during core reset");
      end
      prev_rpf = txf_rpf;
      return;
    end
    core_down_cycles = 0;

    if (grp_valid === 1'b1) begin
      if (expect_no_valid)
        fail("group word while alignment must be refused");
      check_group_word();
    end else begin
      idle_cycles++;
      // Only a loss of alignment leaves a gap this long, and every status
      // fault drops alignment, so the count of good checks restarts here.
      if (idle_cycles == 16)
        good_run = 0;
      if (grp_data != hold_data || grp_marker != hold_marker)
        fail("grp_data or grp_marker changed while grp_valid was low");
      if (txf_tod_valid === 1'b1)
        fail("time stamp without a group word");
    end

    check_stream_byte("FCC", txf_fcc_valid, txf_fcc_member, txf_fcc_data, fcc_expect, fcc_due);
    check_stream_byte("OSMC", txf_osmc_valid, txf_osmc_member, txf_osmc_data, osmc_expect, osmc_due);

    // remote PHY fault
    if (core_cycle >= rpf_one_at && core_cycle <= rpf_one_until && txf_rpf !== 1'b1)
      fail("txf_rpf not set after an overhead mismatch");
    if (core_cycle >= rpf_zero_at && core_cycle <= rpf_zero_until && txf_rpf !== 1'b0)
      fail("txf_rpf not cleared at the second good overhead check in a row");
    if (prev_rpf && txf_rpf === 1'b0 && core_cycle != rpf_fall_at)
      fail("txf_rpf cleared without two good overhead checks in a row");
    if (idle_cycles > 24 && txf_rpf !== 1'b1)
      fail("txf_rpf low while the group is not aligned");
    prev_rpf = txf_rpf;
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    if (checks_on) begin
      check_core_cycle();
      if (ft_driven >= 2 && ft_out != ft_history[1])
        fail("ft_out is not ft_in of two cycles before");
    end

    // next inputs
    ft_history[1] = ft_history[0];
    for (int i = 0; i < 17; i++)
      ft_in[32*i +: 32] = $urandom;
    ft_history[0] = ft_in;
    ft_driven++;
    tod = {32'(core_cycle), mix32(32'(core_cycle))};
  end

  // register access
  logic [31:0] sh_control = CONTROL_DEFAULT;
  logic [31:0] sh_gid = '0;
  logic [31:0] sh_pid = PID_DEFAULT;
  logic [31:0] sh_map = MAP_DEFAULT;
  logic [31:0] sh_avail = '0;

  function automatic void update_config_model();
    cfg_model.gid = sh_gid[19:0];
    cfg_model.pid = sh_pid;
    cfg_model.map = sh_map;
    cfg_model.avail = sh_avail[7:0];
    cfg_settled_at = $realtime + 300.0;
  endfunction

  function automatic void shadow_defaults();
    sh_control = CONTROL_DEFAULT;
    sh_gid = '0;
    sh_pid = PID_DEFAULT;
    sh_map = MAP_DEFAULT;
    sh_avail = '0;
    update_config_model();
  endfunction

  function automatic logic [31:0] shadow_value(logic [15:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return sh_control;
      ADDR_GID: return sh_gid;
      ADDR_PID: return sh_pid;
      ADDR_MAP: return sh_map;
      ADDR_AVAIL: return sh_avail;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk_mgmt);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge clk_mgmt);
      wait_cycles++;
      if (wait_cycles > 40)
        fail($sformatf("no acknowledge for address 0x%04x", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    case (addr)
      ADDR_CONTROL: sh_control = data & write_mask(addr);
      ADDR_GID: sh_gid = data & write_mask(addr);
      ADDR_PID: sh_pid = data;
      ADDR_MAP: sh_map = data;
      ADDR_AVAIL: sh_avail = data & write_mask(addr);
      default: ;
    endcase
    update_config_model();
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  task automatic reg_expect_masked(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, data,
                     expected, mask));
  endtask

  // every pending configuration update taken, within a bound in clk_mgmt cycles
  task automatic wait_config_delivered(int bound, string what);
    logic [31:0] pending;
    int start;
    start = int'(mgmt_cycle);
    do begin
      reg_read(ADDR_CONFIG_STATUS, pending);
      if (int'(mgmt_cycle) - start > bound)
        fail($sformatf("%s: CONFIG_STATUS still 0x%02x after %0d cycles", what, pending, bound));
    end while (pending != 32'h0);
  endtask

  function automatic logic [31:0] status_word(logic [3:0] in_frame, logic [3:0] locked, logic [3:0] lost,
                                              bit aligned, bit skew, bit rpf, bit mismatch);
    return {16'h0, mismatch, rpf, skew, aligned, lost, locked, in_frame};
  endfunction

  task automatic expect_counters(int crc [4], int oof [4], int ovf [4], int align_loss, int skew_alarm,
                                 int oh_mismatch, int member_lost, string what);
    for (int k = 0; k < 4; k++) begin
      if (crc[k] >= 0)
        reg_expect(addr_crc_err(k), 32'(crc[k]), $sformatf("%s CRC_ERR_%0d", what, k));
      if (oof[k] >= 0)
        reg_expect(addr_oof(k), 32'(oof[k]), $sformatf("%s OOF_%0d", what, k));
      if (ovf[k] >= 0)
        reg_expect(addr_ovf(k), 32'(ovf[k]), $sformatf("%s OVF_%0d", what, k));
    end
    if (align_loss >= 0)
      reg_expect(ADDR_ALIGN_LOSS, 32'(align_loss), {what, " ALIGN_LOSS"});
    if (skew_alarm >= 0)
      reg_expect(ADDR_SKEW_ALARM, 32'(skew_alarm), {what, " SKEW_ALARM"});
    if (oh_mismatch >= 0)
      reg_expect(ADDR_OH_MISMATCH, 32'(oh_mismatch), {what, " OH_MISMATCH"});
    if (member_lost >= 0)
      reg_expect(ADDR_MEMBER_LOST, 32'(member_lost), {what, " MEMBER_LOST"});
  endtask

  // stream and reset helpers
  int lag [4] = '{0, 0, 0, 0};
  int offset [4] = '{0, 0, 0, 0};

  // Each stream begins 400 words before the marker of frame base + 1, where
  // base + 1 is 5 modulo 8, so the group aligns at frame base + 4.
  task automatic start_streams(int base);
    int position;
    for (int k = 0; k < 4; k++) begin
      position = base * FRAME_WORDS + (FRAME_WORDS - 400) - lag[k];
      s_mfas[k] = 8'(position / FRAME_WORDS);
      s_index[k] = position % FRAME_WORDS;
      s_offset[k] = offset[k];
      s_prev[k] = '0;
      s_on[k] = 1'b1;
    end
  endtask

  // member k back in step with member 0, lag[k] words behind
  task automatic resync_stream(int k);
    int position;
    position = int'(s_mfas[0]) * FRAME_WORDS + s_index[0] - lag[k];
    s_mfas[k] = 8'(position / FRAME_WORDS);
    s_index[k] = position % FRAME_WORDS;
    s_prev[k] = '0;
  endtask

  task automatic wait_position(int k, int mfas, int index);
    while (!(s_on[k] && s_mfas[k] == 8'(mfas) && s_index[k] == index))
      @(posedge clk_rx[k]);
  endtask

  task automatic wait_alignment(int mfas, real timeout_ns);
    int count;
    real start;
    count = realign_count;
    start = $realtime;
    while (realign_count == count) begin
      #10;
      if ($realtime - start > timeout_ns)
        fail($sformatf("no alignment at multiframe %0d", mfas));
    end
    if (align_mfas[$] != 8'(mfas))
      fail($sformatf("aligned at frame %0d, expected %0d", align_mfas[$], mfas));
  endtask

  task automatic hold_member_reset(int k, int cycles);
    @(negedge clk_rx[k]);
    rst_rx_n[k] = 1'b0;
    repeat (cycles) @(negedge clk_rx[k]);
    rst_rx_n[k] = 1'b1;
  endtask

  task automatic restart_members(int base);
    for (int k = 0; k < 4; k++)
      rst_rx_n[k] = 1'b0;
    for (int k = 0; k < 4; k++)
      s_on[k] = 1'b0;
    #80;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk_rx[k]);
      rst_rx_n[k] = 1'b1;
    end
    #10;
    start_streams(base);
  endtask

  // spread of the multiframe starts of frame mfas, in core cycles
  function automatic real start_spread(int mfas);
    real first;
    real last;
    first = hist_time[0][mfas];
    last = first;
    for (int k = 1; k < 4; k++) begin
      if (hist_time[k][mfas] < first)
        first = hist_time[k][mfas];
      if (hist_time[k][mfas] > last)
        last = hist_time[k][mfas];
    end
    return (last - first) / core_period;
  endfunction

  // power-on release, each pin on its own clock
  // These stay out of the main process: Verilator splits that long process
  // into several functions and then loses the join of a fork inside it.
  bit release_pins = 1'b0;
  initial begin
    wait (release_pins);
    @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
  end

  initial begin
    wait (release_pins);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : member_release
    initial begin
      wait (release_pins);
      @(negedge clk_rx[k]);
      rst_rx_n[k] = 1'b1;
    end
  end

  bit watchdog_armed = 1'b0;
  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  task automatic power_on_reset(bit hold_request);
    #200;
    if (hold_request) begin
      @(negedge clk_mgmt);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
    end
    checks_on = 1'b1;
    release_pins = 1'b1;
    wait (rst_mgmt_n && rst_core_n && rst_rx_n[0] && rst_rx_n[1] && rst_rx_n[2] && rst_rx_n[3]);
  endtask

  int none [4] = '{-1, -1, -1, -1};
  int zeros [4] = '{0, 0, 0, 0};

  `include "aralia_foht_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    for (int k = 0; k < 4; k++) begin
      s_on[k] = 1'b0;
      s_mute[k] = 1'b0;
      s_mfas[k] = '0;
      s_index[k] = 0;
      s_offset[k] = 0;
      s_prev[k] = '0;
      s_am_bad[k] = 1'b0;
      s_crc_bad[k] = 1'b0;
      s_marker_errors[k] = '0;
      s_prev_pin[k] = '0;
      err_gap[k] = 0;
      chk_crc[k] = '0;
      chk_oh0[k] = '0;
      chk_oh1[k] = '0;
      for (int f = 0; f < 256; f++) begin
        fault[k][f] = '0;
        hist_am_bad[k][f] = 1'b0;
        hist_crc_bad[k][f] = 1'b0;
        hist_oh_error[k][f] = 1'b0;
        hist_time[k][f] = 0.0;
        marker_error_plan[k][f] = '0;
        hist_marker_errors[k][f] = '0;
      end
    end
    ft_history[0] = '0;
    ft_history[1] = '0;
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "offsets": watchdog_ns = 300000.0;
      "skew": watchdog_ns = 140000.0;
      "reset_member": watchdog_ns = 300000.0;
      "reset_core": watchdog_ns = 170000.0;
      "reset_mgmt": watchdog_ns = 110000.0;
      "clock_loss": watchdog_ns = 80000.0;
      "overhead": watchdog_ns = 220000.0;
      "line_errors": watchdog_ns = 60000.0;
      "relock": watchdog_ns = 90000.0;
      "overflow": watchdog_ns = 70000.0;
      "registers": watchdog_ns = 20000.0;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    watchdog_armed = 1'b1;

    power_on_reset(test_name == "registers");
    case (test_name)
      "workload": test_workload();
      "offsets": test_offsets();
      "skew": test_skew();
      "reset_member": test_reset_member();
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      "clock_loss": test_clock_loss();
      "overhead": test_overhead();
      "line_errors": test_line_errors();
      "relock": test_relock();
      "overflow": test_overflow();
      "registers": test_registers();
      default: ;
    endcase
    #20;
    if (fcc_expect.size() != 0 || osmc_expect.size() != 0)
      fail("FCC or OSMC bytes still queued at the end");
    $display("checked %0d group words, %0d overhead checks, %0d alignments", group_words, check_count,
             realign_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
