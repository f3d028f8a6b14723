  localparam logic [31:0] STATUS_RUNNING = 32'h000010FF;
  localparam logic [31:0] STATUS_ONE_GOOD_CHECK = 32'h000050FF;

  // txf_rpf against the overhead check of one frame, in core cycles
  task automatic expect_rpf_held(int frame, string what);
    if (check_at[frame] < 0)
      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
    if (txf_rpf !== 1'b1 || rpf_fell_at > check_at[frame] || rpf_rose_at > check_at[frame])
      fail($sformatf("%s: txf_rpf %b, fell in cycle %0d, rose in cycle %0d, expected set through cycle %0d (frame %0d)",
                     what, txf_rpf, rpf_fell_at, rpf_rose_at, check_at[frame] + 1, frame));
  endtask

  task automatic expect_rpf_cleared_at(int frame, string what);
    if (check_at[frame] < 0)
      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
    if (txf_rpf !== 1'b0 || rpf_fell_at != check_at[frame] + 1)
      fail($sformatf("%s: txf_rpf %b, fell in cycle %0d, expected to fall in cycle %0d (frame %0d)", what, txf_rpf,
                     rpf_fell_at, check_at[frame] + 1, frame));
  endtask

  task automatic expect_rpf_set_at(int frame, string what);
    if (check_at[frame] < 0)
      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
    if (txf_rpf !== 1'b1 || rpf_rose_at != check_at[frame] + 1)
      fail($sformatf("%s: txf_rpf %b, rose in cycle %0d, expected to rise in cycle %0d (frame %0d)", what, txf_rpf,
                     rpf_rose_at, check_at[frame] + 1, frame));
  endtask

  task automatic test_workload();
    real gbps;
    lag = '{0, 17, 31, 9};
    offset = '{0, 3, 7, 12};
    start_streams(4);
    wait_alignment(8, 25000.0);
    allow_realign = 1'b0;

    // lockstep rate after the backlog has drained
    wait_position(0, 8, 2000);
    tp_on = 1'b1;
    wait_position(0, 11, 2000);
    tp_on = 1'b0;
    gbps = real'(tp_words - 1) * 640.0 / (tp_last - tp_first);
    $display("FIGURE group_gbps %0.2f", gbps);
    if (gbps < 447.0)
      fail($sformatf("group throughput %0.2f Gb/s", gbps));

    reg_expect(ADDR_STATUS, STATUS_RUNNING, "workload STATUS");
    expect_counters(zeros, zeros, zeros, 0, 0, 0, 0, "workload");
    if (good_check_count < 3)
      fail($sformatf("only %0d good overhead checks", good_check_count));
  endtask

  // rx_enable of one member, then of every member, cleared while in frame
  task automatic leave_frame(int member);
    reg_write_word(ADDR_CONTROL, CONTROL_DEFAULT & ~(32'd1 << member));
    wait_config_delivered(40, $sformatf("rx_enable %0d cleared", member));
    repeat (4) @(negedge clk_mgmt);
    reg_expect_masked(ADDR_STATUS, 32'hF & ~(32'd1 << member), 32'hF, $sformatf("rx_enable %0d cleared", member));
    reg_write_word(ADDR_CONTROL, 32'h10);
    wait_config_delivered(40, "rx_enable cleared");
    repeat (4) @(negedge clk_mgmt);
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'hFF, "rx_enable cleared");
    for (int k = 0; k < 4; k++)
      s_on[k] = 1'b0;
    reg_write_word(ADDR_CONTROL, CONTROL_DEFAULT);
    wait_config_delivered(40, "rx_enable set");
  endtask

  // Every member locks at every offset, on markers with exactly the allowed
  // number of errors, past one fake marker at every offset with one error too
  // many. A fake taken for a marker delays the lock by a frame.
  task automatic test_offsets();
    int base;
    int last;
    logic [119:0] good [4];
    logic [119:0] bad [4];
    search_check = 1'b1;
    lag = '{0, 23, 11, 40};
    for (int round = 0; round < 16; round++) begin
      base = 8 * round + 4;
      for (int k = 0; k < 4; k++) begin
        offset[k] = (round + 5 * k) % 16;
        arm_fakes(k, 8'(base), round, offset[k]);
        marker_error_plan[k][base + 1] = error_pattern(k, offset[k], 1'b0);
        marker_error_plan[k][base + 2] = error_pattern(k, offset[k], 1'b1);
        near_misses[k] = 0;
      end
      if (round > 0)
        leave_frame(round % 4);
      start_streams(base);

      wait_position(0, base + 1, 300);
      reg_expect_masked(ADDR_STATUS, 32'h0, 32'hF, $sformatf("round %0d first marker", round));
      wait_position(0, base + 2, 300);
      reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, $sformatf("round %0d second marker", round));
      for (int k = 0; k < 4; k++)
        if (near_misses[k] != 16)
          fail($sformatf("round %0d member %0d passed %0d fake markers", round, k, near_misses[k]));

      // group data at every offset
      if (round % 4 == 3) begin
        wait_alignment(base + 4, 25000.0);
        wait_position(0, base + 4, 600);
        reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, $sformatf("round %0d STATUS", round));
        expect_counters(none, zeros, zeros, round / 4, 0, 0, 0, $sformatf("round %0d", round));
      end
    end

    // in frame, two markers with one error too many then a good one keep the
    // frame, three lose it and their frame is not written
    last = 8 * 15 + 8;
    for (int k = 0; k < 4; k++) begin
      good[k] = error_pattern(k, offset[k], 1'b1);
      bad[k] = one_error_more(error_pattern(k, offset[k], 1'b0), k, offset[k], 0);
      marker_error_plan[k][last + 1] = bad[k];
      marker_error_plan[k][last + 2] = bad[k];
      marker_error_plan[k][last + 3] = good[k];
      marker_error_plan[k][last + 4] = bad[k];
      marker_error_plan[k][last + 5] = bad[k];
      marker_error_plan[k][last + 6] = bad[k];
    end
    forbid_mfas = last + 6;
    wait_position(3, last + 2, 300);
    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two missed markers STATUS");
    wait_position(3, last + 5, 300);
    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two more missed markers STATUS");
    expect_counters(none, zeros, zeros, 3, 0, 0, 0, "two more missed markers");
    wait_position(3, last + 6, 300);
    reg_expect(ADDR_STATUS, status_word(4'h0, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "third missed marker STATUS");
    expect_counters(none, '{1, 1, 1, 1}, zeros, 4, 0, 0, 0, "third missed marker");
    if (txf_rpf !== 1'b1)
      fail("txf_rpf low after loss of frame");
    wait_position(3, last + 7, 300);
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'hF, "one good marker");
    wait_position(3, last + 8, 300);
    reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, "two good markers");

    // the miss count starts from zero at every lock: the first two markers
    // after the lock miss, the third matches, and the frame is kept
    for (int k = 0; k < 4; k++) begin
      marker_error_plan[k][last + 9] = bad[k];
      marker_error_plan[k][last + 10] = bad[k];
      marker_error_plan[k][last + 11] = good[k];
    end
    wait_position(3, last + 10, 300);
    reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, "two missed markers after the lock STATUS");
    expect_counters(none, '{1, 1, 1, 1}, zeros, -1, -1, -1, -1, "two missed markers after the lock");
    wait_position(3, last + 11, 300);
    reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, "good marker after two misses STATUS");
  endtask

  // The last member's start opens a second window after the first fails, so
  // the alarm is expected at the first multiframe start.
  task automatic wait_skew_alarm(int mfas, string what);
    logic [31:0] status;
    wait_position(3, mfas, 1000);
    reg_read(ADDR_STATUS, status);
    if (status !== status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b1, 1'b1, 1'b0))
      fail($sformatf("%s: STATUS 0x%08x, skew alarm expected", what, status));
  endtask

  task automatic test_skew();
    real spread;

    // 150 ns
    lag = '{0, 0, 0, 105};
    offset = '{2, 9, 4, 13};
    expect_no_valid = 1'b1;
    start_streams(4);
    wait_position(3, 8, 10);
    spread = start_spread(8);
    $display("skew %0.1f ns, %0.1f core cycles", spread * core_period, spread);
    if (window_complete((spread - 4.0) * core_period, core_period))
      fail("150 ns case too close to the limit");
    wait_skew_alarm(8, "150 ns");
    expect_counters(none, zeros, zeros, 0, 1, 0, 0, "150 ns");

    // 120 ns
    lag = '{0, 0, 0, 83};
    restart_members(12);
    expect_no_valid = 1'b0;
    wait_alignment(16, 25000.0);
    spread = start_spread(16);
    $display("skew %0.1f ns, %0.1f core cycles", spread * core_period, spread);
    if (!window_complete((spread + 4.0) * core_period, core_period))
      fail("120 ns case too close to the limit");
    wait_position(3, 16, 2000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "120 ns STATUS");
    expect_counters(none, zeros, zeros, 0, 1, 0, 0, "120 ns");

    // 190 ns
    lag = '{0, 0, 0, 132};
    restart_members(20);
    expect_no_valid = 1'b1;
    wait_position(3, 24, 10);
    spread = start_spread(24);
    $display("skew %0.1f ns, %0.1f core cycles", spread * core_period, spread);
    if (window_complete((spread - 4.0) * core_period, core_period))
      fail("190 ns case too close to the limit");
    wait_skew_alarm(24, "190 ns");
    expect_counters(none, zeros, zeros, 1, 2, 0, 0, "190 ns");
  endtask

  // A member's pin rises so that word 0 of frame f, which holds the marker,
  // arrives in cycle c after the pin rises, counted from the first rising edge
  // at which the synchronizer sees the pin high. The member is in reset
  // through cycle 2, so a marker in the cycle 1 or 2 word is not taken and the
  // search starts on the next marker; one in the cycle 3 word is found.
  task automatic release_member_at(int k, int f, int c);
    wait_position(k, f - 1, FRAME_WORDS - c);
    @(negedge clk_rx[k]);
    #(rx_period[k] / 4.0);
    rst_rx_n[k] = 1'b1;
  endtask

  // Members reset in mid-traffic for 50 cycles or more and released in the
  // order of their lags. Member 1 has its marker at symbol offset 12, so that
  // it starts at bit 120 of word 0 and runs into word 1; member 3 has it at
  // offset 15. Each round gives each member the cycle of its marker word.
  task automatic reset_release_rounds(int base);
    int order [4] = '{0, 3, 1, 2};
    int cycle [3][4] = '{'{2, 2, 3, 3}, '{3, 3, 2, 2}, '{1, 1, 1, 3}};
    int f;
    logic [3:0] early;
    lag = '{0, 12, 25, 6};
    offset = '{0, 12, 0, 15};
    restart_members(base);
    wait_position(2, base + 2, 300);
    reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, "in frame before the releases");
    for (int round = 0; round < 3; round++) begin
      f = base + 4 + 3 * round;
      wait_position(0, f - 1, FRAME_WORDS - 100);
      for (int k = 0; k < 4; k++)
        rst_rx_n[k] = 1'b0;
      foreach (order[i])
        release_member_at(order[i], f, cycle[round][order[i]]);
      early = '0;
      for (int k = 0; k < 4; k++)
        early[k] = cycle[round][k] == 3;
      wait_position(2, f + 1, 300);
      reg_expect_masked(ADDR_STATUS, 32'(early), 32'hF,
                        $sformatf("round %0d, one marker after the releases, members in frame", round));
      wait_position(2, f + 2, 300);
      reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF,
                        $sformatf("round %0d, two markers after the releases, members in frame", round));
    end
    wait_alignment(base + 20, 60000.0);
    wait_position(0, base + 20, 1000);
    reg_expect_masked(ADDR_STATUS, STATUS_RUNNING, 32'h1FFF, "aligned after the releases");
  endtask

  task automatic test_reset_member();
    int crc [4];
    int reset_order [3] = '{1, 2, 0};
    lag = '{0, 12, 25, 6};
    offset = '{4, 9, 2, 0};
    crc = '{1, 2, 1, 2};
    for (int k = 0; k < 4; k++)
      fault[k][6] = 7'b0000010;
    fault[1][7] = 7'b0000010;
    fault[3][7] = 7'b0000010;
    start_streams(4);
    wait_alignment(8, 25000.0);
    wait_position(0, 8, 1500);
    expect_counters(crc, zeros, zeros, 0, 0, 0, 0, "before member resets");

    // members 0 to 2 alone, each after its odd or even number of CRC errors
    // Member 0 goes last. Its pin rises a quarter period after a falling edge
    // of its clock, so that word 0 of frame 11 arrives in the second cycle,
    // while the member is still in reset: the search starts on the marker of
    // frame 12.
    foreach (reset_order[i]) begin
      int k;
      k = reset_order[i];
      if (k == 0) begin
        wait_position(0, 10, 1000);
        @(negedge clk_rx[0]);
        rst_rx_n[0] = 1'b0;
        wait_position(0, 10, FRAME_WORDS - 2);
        @(negedge clk_rx[0]);
        #(rx_period[0] / 4.0);
        rst_rx_n[0] = 1'b1;
      end else begin
        wait_position(k, 9 + k / 2, (k % 2) * 2500 + 100);
        hold_member_reset(k, 40);
      end
      reg_expect(addr_crc_err(k), 32'(crc[k]), $sformatf("first cycle after member %0d reset", k));
      reg_expect(ADDR_ALIGN_LOSS, 1, $sformatf("first cycle after member %0d reset", k));
      repeat (10) @(negedge clk_mgmt);
      reg_expect(addr_crc_err(k), 32'(crc[k]), $sformatf("ten cycles after member %0d reset", k));
      reg_expect_masked(ADDR_STATUS, 32'h0, 32'(1 << k), $sformatf("member %0d in reset", k));
    end
    wait_position(0, 12, 300);
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'h1, "member 0 out of frame on the marker of frame 12");

    // member 3 takes the marker of frame 13 in the third cycle after its pin rises
    wait_position(3, 12, 4300);
    @(negedge clk_rx[3]);
    rst_rx_n[3] = 1'b0;
    wait_position(3, 12, 4349);
    @(negedge clk_rx[3]);
    rst_rx_n[3] = 1'b1;
    reg_expect(addr_crc_err(3), 32'(crc[3]), "first cycle after member 3 reset");
    repeat (10) @(negedge clk_mgmt);
    reg_expect(addr_crc_err(3), 32'(crc[3]), "ten cycles after member 3 reset");
    wait_position(0, 13, 300);
    reg_expect_masked(ADDR_STATUS, 32'h1, 32'h1, "member 0 in frame on its second marker");

    wait_alignment(16, 30000.0);
    wait_position(0, 16, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after member resets STATUS");
    expect_counters(crc, zeros, zeros, 1, 0, 0, 0, "after member resets");

    // the third-cycle rule, with the marker in the first, second or third cycle
    reset_release_rounds(20);
  endtask

  task automatic core_reset_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (40) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic test_reset_core();
    lag = '{0, 30, 14, 45};
    offset = '{1, 11, 6, 0};

    // member 2 comes up a frame late and misses the start of frame 8
    start_streams(4);
    s_mute[2] = 1'b1;
    wait_position(2, 5, FRAME_WORDS - 400);
    s_mute[2] = 1'b0;
    wait_position(0, 9, 100);
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "before core reset");
    if (realign_count != 0)
      fail("aligned although member 2 missed the multiframe start");

    // toggles now 1, 1, 0, 1
    core_reset_pulse();
    wait_alignment(16, 50000.0);
    wait_position(0, 16, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after first core reset");
    wait_position(0, 17, 1000);
    expect_rpf_cleared_at(17, "second good check after first core reset");

    // toggles now 0, 0, 1, 0, reset while aligned between two good checks
    // the members stay in frame, the core's bits read their reset values
    core_reset_pulse();
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0),
               "first cycle after second core reset");
    wait_alignment(24, 50000.0);
    wait_position(0, 24, 1000);
    expect_rpf_held(24, "first good check after second core reset");
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after second core reset");
    wait_position(0, 25, 1000);
    expect_rpf_cleared_at(25, "second good check after second core reset");
    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two good checks after second core reset");
    expect_counters(zeros, zeros, zeros, -1, 0, 0, 0, "after core resets");
  endtask

  task automatic read_defaults(string what);
    logic [15:0] addresses [7];
    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_GID, ADDR_PID, ADDR_MAP, ADDR_AVAIL, ADDR_ALIGN_LOSS};
    foreach (addresses[i])
      reg_expect(addresses[i], reset_value(addresses[i]), what);
    expect_counters(zeros, zeros, zeros, 0, 0, 0, 0, what);
  endtask

  // A read held high across the release is taken in the third cycle. The
  // core and the members hold the defaults within three of their cycles of
  // the pin falling, so the model switches almost at once.
  task automatic mgmt_reset_with_request(logic [15:0] addr);
    int cycles;
    @(negedge clk_mgmt);
    rst_mgmt_n = 1'b0;
    shadow_defaults();
    cfg_settled_at = $realtime + 8.0;
    repeat (8) @(negedge clk_mgmt);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    repeat (32) @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_mgmt);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 10);
    if (cycles != 4)
      fail($sformatf("held request acknowledged %0d cycles after the reset pin rose", cycles));
    if (reg_rdata !== reset_value(addr))
      fail($sformatf("first read after management reset 0x%08x", reg_rdata));
    reg_req = 1'b0;
    reg_addr = '0;
    read_defaults("first cycles after management reset");
    repeat (10) @(negedge clk_mgmt);
    read_defaults("ten cycles after management reset");
  endtask

  // The pin falls about ten group words before the overhead check of the
  // next frame. The core must hold the defaults within three of its cycles,
  // which is sooner than any update from the management domain can arrive.
  task automatic mgmt_reset_across_check(logic [15:0] addr, string what);
    int mismatches;
    logic [7:0] frame;
    frame = chk_mfas + 8'd1;
    while (!(chk_started && chk_mfas == frame && chk_index >= CRC_WORD - 10))
      @(negedge clk_core);
    mismatches = mismatch_count;
    mgmt_reset_with_request(addr);
    if (mismatch_count != mismatches + 1)
      fail($sformatf("%s: no overhead check against the defaults during the reset", what));
    if (txf_rpf !== 1'b1)
      fail($sformatf("%s: txf_rpf low with the default GID", what));
    wait_config_delivered(40, what);
  endtask

  task automatic test_reset_mgmt();
    int frame;
    for (int k = 0; k < 4; k++)
      st_gid[k] = 20'h5A5A5;
    lag = '{0, 8, 19, 27};
    offset = '{5, 0, 14, 8};

    // two writes that change the core's configuration
    reg_write_word(ADDR_GID, 32'h12345);
    reg_write_word(ADDR_GID, 32'h5A5A5);
    start_streams(4);
    wait_alignment(8, 25000.0);
    wait_position(0, 8, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "written GID STATUS");
    mgmt_reset_across_check(ADDR_CONFIG_STATUS, "after two writes");
    wait_position(0, 10, 1000);
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b1, 1'b0, 1'b1, 1'b1), "default GID STATUS");
    reg_expect(ADDR_OH_MISMATCH, 1, "default GID OH_MISMATCH");

    // one write
    reg_write_word(ADDR_GID, 32'h5A5A5);
    wait_position(0, 11, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "GID written again STATUS");
    mgmt_reset_across_check(ADDR_CONTROL, "after one write");
    wait_position(0, 13, 1000);
    reg_expect(ADDR_OH_MISMATCH, 1, "default GID again OH_MISMATCH");

    // member 2 disabled, its clock stopped through the reset
    reg_write_word(ADDR_CONTROL, 32'h1B);
    wait_config_delivered(40, "member 2 disabled");
    repeat (4) @(negedge clk_mgmt);
    reg_expect_masked(ADDR_STATUS, 32'hB, 32'hF, "member 2 disabled");
    rx_clock_run[2] = 1'b0;
    #100;
    mgmt_reset_with_request(ADDR_CONFIG_STATUS);
    reg_expect(ADDR_CONFIG_STATUS, 32'h4, "member 2 stopped after management reset");
    resync_stream(2);
    rx_clock_run[2] = 1'b1;
    wait_config_delivered(40, "member 2 clock back");
    frame = int'(s_mfas[2]);
    wait_position(2, frame + 2, 300);
    reg_expect_masked(ADDR_STATUS, 32'hF, 32'hF, "member 2 enabled by default");
  endtask

  task automatic test_clock_loss();
    lag = '{0, 10, 20, 30};
    offset = '{3, 8, 1, 15};

    // A 9 ns stop leaves at most 13 core cycles between activity changes,
    // short of the 16 that mark a member lost.
    #100;
    for (int k = 0; k < 4; k++) begin
      rx_clock_run[k] = 1'b0;
      #9;
      rx_clock_run[k] = 1'b1;
      #25;
    end
    #100;
    reg_expect(ADDR_MEMBER_LOST, 0, "short clock stops");
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'h00000F00, "short clock stops");

    // every member lost at once, each loss counted
    for (int k = 0; k < 4; k++)
      rx_clock_run[k] = 1'b0;
    #40;
    reg_expect_masked(ADDR_STATUS, 32'h00000F00, 32'h00000F00, "all clocks stopped");
    for (int k = 0; k < 4; k++)
      rx_clock_run[k] = 1'b1;
    #40;
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'h00000F00, "all clocks back");
    reg_expect(ADDR_MEMBER_LOST, 4, "all clocks stopped");
    reg_write_word(ADDR_MEMBER_LOST, 32'h0);
    start_streams(4);
    wait_alignment(8, 25000.0);
    wait_position(1, 8, 600);

    // member 1 clock stops, lost within 16 core cycles and the synchronizers
    rx_clock_run[1] = 1'b0;
    repeat (LOST_CYCLES + 12) @(negedge clk_core);
    if (txf_rpf !== 1'b1)
      fail("txf_rpf low after member 1 clock stopped");
    if (idle_cycles < 4)
      fail("group words after member 1 clock stopped");
    #8;
    reg_expect_masked(ADDR_STATUS, 32'h00000200, 32'h00000200, "member 1 lost in time");
    #100;
    reg_expect(ADDR_STATUS, status_word(4'hD, 4'hD, 4'h2, 1'b0, 1'b0, 1'b1, 1'b0), "member 1 lost");
    reg_expect(ADDR_MEMBER_LOST, 1, "member 1 lost");
    reg_expect(ADDR_ALIGN_LOSS, 1, "member 1 lost");
    rst_rx_n[1] = 1'b0;
    #200;
    reg_expect(ADDR_STATUS, status_word(4'hD, 4'hD, 4'h2, 1'b0, 1'b0, 1'b1, 1'b0), "member 1 lost in reset");
    rx_clock_run[1] = 1'b1;
    repeat (40) @(negedge clk_rx[1]);
    rst_rx_n[1] = 1'b1;
    #100;
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'h00000F00, "member 1 clock back");
    reg_expect(ADDR_MEMBER_LOST, 1, "member 1 clock back");

    // two writes while member 2 is stopped, the newer disables it
    rx_clock_run[2] = 1'b0;
    #60;
    reg_write_word(ADDR_CONTROL, 32'h1F);
    reg_write_word(ADDR_CONTROL, 32'h1B);
    reg_expect_masked(ADDR_CONFIG_STATUS, 32'h4, 32'h4, "update pending for stopped member 2");
    rx_clock_run[2] = 1'b1;
    #300;
    reg_expect(ADDR_CONFIG_STATUS, 0, "member 2 clock back");
    reg_expect_masked(ADDR_STATUS, 32'h0, 32'h4, "member 2 disabled");

    // The pending word reaches the member before the newer one, so member 2
    // is disabled for a few cycles here and must relock on its own markers.
    rx_clock_run[2] = 1'b0;
    #60;
    reg_write_word(ADDR_CONTROL, 32'h1B);
    reg_write_word(ADDR_CONTROL, 32'h1F);
    reg_expect_masked(ADDR_CONFIG_STATUS, 32'h4, 32'h4, "second update pending for stopped member 2");
    rx_clock_run[2] = 1'b1;
    #300;
    reg_expect(ADDR_CONFIG_STATUS, 0, "member 2 clock back again");
    reg_expect(ADDR_MEMBER_LOST, 3, "after two stops of member 2");

    // member 0 reset, then a write at once
    wait_position(0, 8, 4000);
    hold_member_reset(0, 40);
    reg_write_word(ADDR_CONTROL, 32'h1E);
    #200;
    reg_expect(ADDR_CONFIG_STATUS, 0, "write after member 0 reset");
    wait_position(2, 10, 300);
    reg_expect_masked(ADDR_STATUS, 32'h4, 32'h5, "member 2 enabled, member 0 disabled");
    reg_expect(addr_oof(0), 0, "member 0 reset");

    // member 1 stopped right after it writes its start word of multiframe 16
    // Member 3's start follows within a few cycles, so hold loads the pointers,
    // member 1 is lost during settle and the aligner returns to drain. Member 1's
    // read pointer must stop at its write pointer, else the buffer fills once the
    // clock returns. The start word is counted in the write pointer nine cycles
    // after the frame begins at the pins.
    reg_write_word(ADDR_CONTROL, CONTROL_DEFAULT);
    lag = '{0, 18, 10, 20};
    restart_members(12);
    wait_position(1, 16, 9);
    rx_clock_run[1] = 1'b0;
    #40;
    rx_clock_run[1] = 1'b1;
    #1000;
    if (realign_count != 1)
      fail("aligned to multiframe 16 with member 1 lost");
    expect_counters(none, none, zeros, 1, 0, 0, 4, "member 1 lost in settle");
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "member 1 lost in settle");
  endtask

  task automatic test_overhead();
    lag = '{0, 14, 3, 22};
    offset = '{7, 2, 12, 5};
    fault[1][8] = 7'b0000110;
    fault[0][10] = 7'b0000100;
    fault[2][11] = 7'b0001000;
    fault[0][11] = 7'b0000010;
    fault[3][12] = 7'b0010000;
    fault[1][12] = 7'b0100000;
    fault[2][13] = 7'b0000010;
    start_streams(4);
    wait_alignment(8, 25000.0);
    allow_realign = 1'b0;

    // member 1 not judged, so RPF stays set
    wait_position(0, 8, 1000);
    if (txf_rpf !== 1'b1)
      fail("txf_rpf cleared with member 1 not judged");
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b1, 1'b0, 1'b1, 1'b0), "frame 8 STATUS");
    expect_counters('{0, 1, 0, 0}, zeros, zeros, 0, 0, 0, 0, "frame 8");

    wait_position(0, 9, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "frame 9 STATUS");

    // GID, PID with a CRC error, MAP and AVAIL
    wait_position(0, 10, 1000);
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b1, 1'b0, 1'b1, 1'b1), "GID mismatch STATUS");
    reg_expect(ADDR_OH_MISMATCH, 1, "GID mismatch");
    wait_position(0, 11, 1000);
    reg_expect(ADDR_OH_MISMATCH, 2, "PID mismatch");
    wait_position(0, 12, 1000);
    reg_expect(ADDR_OH_MISMATCH, 3, "MAP and AVAIL mismatch");

    // member 2 not judged, so RPF stays set
    wait_position(0, 13, 1000);
    if (txf_rpf !== 1'b1)
      fail("txf_rpf cleared with member 2 not judged");
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b1, 1'b0, 1'b1, 1'b0), "frame 13 STATUS");
    expect_counters('{1, 1, 1, 0}, zeros, zeros, 0, 0, 3, 0, "frame 13");
    reg_write_word(ADDR_OH_MISMATCH, 32'h0);
    reg_write_word(addr_crc_err(1), 32'hFFFF);
    expect_counters('{1, 0, 1, 0}, zeros, zeros, 0, 0, 0, 0, "after clear");

    wait_position(0, 14, 1000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "frame 14 STATUS");
    if (mismatch_count != 3)
      fail($sformatf("%0d mismatched checks seen", mismatch_count));

    // three wrong MFAS values on every member drop multiframe lock
    for (int k = 0; k < 4; k++) begin
      fault[k][15] = 7'b1000000;
      fault[k][16] = 7'b1000000;
      fault[k][17] = 7'b1000000;
    end
    wait_position(3, 16, 1000);
    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two wrong MFAS values");
    wait_position(3, 17, 1000);
    if (txf_rpf !== 1'b1)
      fail("txf_rpf low after loss of multiframe lock");
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "third wrong MFAS value");
    reg_expect(ADDR_ALIGN_LOSS, 1, "third wrong MFAS value");

    // MFAS 0x51, 0x12, 0x53, 0x14 never step by one; 0x15 then gives lock
    for (int k = 0; k < 4; k++)
      fault[k][19] = 7'b1000000;
    for (int frame = 18; frame <= 20; frame++) begin
      wait_position(3, frame, 1000);
      reg_expect(ADDR_STATUS, status_word(4'hF, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0),
                 $sformatf("MFAS jump in frame %0d", frame));
    end
    wait_position(3, 21, 1000);
    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "consecutive MFAS values");

    // mismatches and CRC errors around good checks, frames 24 to 35
    fault[0][25] = 7'b0000100;
    fault[3][27] = 7'b0001000;
    fault[3][29] = 7'b0000010;
    fault[0][34] = 7'b0000010;
    fault[1][35] = 7'b0010000;
    allow_realign = 1'b1;
    wait_alignment(24, 25000.0);
    wait_position(0, 24, 1000);
    expect_rpf_held(24, "first good check after realignment");

    // one good check between mismatches
    wait_position(0, 26, 1000);
    expect_rpf_held(24, "good check between mismatches");
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "good check between mismatches STATUS");
    wait_position(0, 27, 1000);
    expect_rpf_held(24, "mismatch after one good check");

    // member 3 not judged between good checks, then two good checks in a row
    wait_position(0, 29, 1000);
    expect_rpf_held(24, "member 3 not judged after a good check");
    wait_position(0, 30, 1000);
    expect_rpf_held(24, "good check after member 3 was not judged");
    wait_position(0, 31, 1000);
    expect_rpf_cleared_at(31, "second of two good checks");
    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two good checks STATUS");

    // member 1 lost for 40 ns after a good check
    wait_position(1, 31, 3000);
    rx_clock_run[1] = 1'b0;
    #40;
    if (txf_rpf !== 1'b1)
      fail("txf_rpf low with member 1 lost");
    rx_clock_run[1] = 1'b1;
    wait_alignment(32, 25000.0);
    wait_position(0, 32, 1000);
    expect_rpf_held(32, "first good check after member 1 was lost");
    wait_position(0, 33, 1000);
    expect_rpf_cleared_at(33, "second good check after member 1 was lost");

    // member 0 not judged leaves RPF clear, then a mismatch sets it
    wait_position(0, 34, 1000);
    if (txf_rpf !== 1'b0 || rpf_fell_at != check_at[33] + 1)
      fail($sformatf("member 0 not judged: txf_rpf %b, fell in cycle %0d, expected clear since cycle %0d", txf_rpf,
                     rpf_fell_at, check_at[33] + 1));
    wait_position(0, 35, 1000);
    expect_rpf_set_at(35, "mismatch after RPF cleared");
    expect_counters('{2, 0, 1, 1}, zeros, zeros, 2, 0, 3, 1, "after the good check runs");
  endtask

  task automatic test_line_errors();
    int crc [4];
    ber_on = 1'b1;
    for (int k = 0; k < 4; k++)
      err_gap[k] = error_gap();
    lag = '{0, 21, 9, 36};
    offset = '{6, 13, 0, 10};
    start_streams(4);
    wait_alignment(8, 25000.0);
    allow_realign = 1'b0;
    wait_position(0, 11, 1000);
    for (int k = 0; k < 4; k++) begin
      crc[k] = 0;
      for (int f = 6; f <= 11; f++)
        crc[k] += int'(hist_crc_bad[k][f] || hist_oh_error[k][f]);
    end
    $display("%0d words with line errors, CRC errors %0d %0d %0d %0d", err_mask.size(), crc[0], crc[1], crc[2],
             crc[3]);
    expect_counters(crc, zeros, zeros, 0, 0, 0, 0, "line errors");
    reg_expect_masked(ADDR_STATUS, STATUS_RUNNING, 32'hBFFF, "line errors STATUS");
  endtask

  task automatic test_relock();
    real spread;
    rx_period = '{1.431 * (1.0 + 5.0e-6), 1.431 * (1.0 - 4.0e-6), 1.431 * (1.0 + 2.0e-6), 1.431 * (1.0 - 6.0e-6)};

    // no skew
    lag = '{0, 0, 0, 0};
    offset = '{8, 3, 14, 1};
    start_streams(4);
    wait_alignment(8, 25000.0);
    wait_position(0, 8, 2000);
    expect_counters(none, zeros, zeros, 0, 0, 0, 0, "no skew");

    // 60 ns, realigned after align_enable falls and rises
    reg_write_word(ADDR_CONTROL, 32'h0F);
    lag = '{0, 42, 20, 10};
    restart_members(12);
    reg_write_word(ADDR_CONTROL, 32'h1F);
    wait_alignment(16, 25000.0);
    wait_position(0, 16, 2000);
    expect_counters(none, zeros, zeros, 1, 0, 0, 0, "60 ns");

    // 120 ns
    lag = '{0, 83, 40, 61};
    restart_members(20);
    wait_alignment(24, 25000.0);
    spread = start_spread(24);
    $display("skew %0.1f ns, %0.1f core cycles", spread * core_period, spread);
    if (!window_complete((spread + 4.0) * core_period, core_period))
      fail("120 ns case too close to the limit");
    wait_position(0, 24, 2000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "120 ns STATUS");
    expect_counters(none, zeros, zeros, 2, 0, 0, 0, "120 ns");
  endtask

  task automatic test_overflow();
    lag = '{0, 40, 20, 60};
    offset = '{10, 1, 5, 14};
    start_streams(4);

    // core stopped before alignment
    wait_position(0, 7, 2000);
    core_clock_run = 1'b0;
    #400;
    expect_counters(none, zeros, '{1, 1, 1, 1}, 0, 0, 0, 0, "core stopped");
    core_clock_run = 1'b1;

    // core stopped again while the starts of frame 8 are written
    // The stop leaves every buffer a few words short of full, and the four
    // starts complete a window as soon as the core runs. The buffers then
    // reach 128 words during hold, where the members must go on writing.
    wait_position(0, 7, FRAME_WORDS - 30);
    core_clock_run = 1'b0;
    #173;
    core_clock_run = 1'b1;
    wait_alignment(8, 15000.0);
    wait_position(0, 8, 2000);
    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after overflow STATUS");
    expect_counters(none, zeros, '{1, 1, 1, 1}, 0, 0, 0, 0, "stopped across the starts");

    // core stopped twice in one frame while aligned
    core_clock_run = 1'b0;
    #400;
    core_clock_run = 1'b1;
    #100;
    core_clock_run = 1'b0;
    #400;
    core_clock_run = 1'b1;
    #200;
    expect_counters(none, zeros, '{2, 2, 2, 2}, 1, 0, 0, 0, "aligned overflow");
    reg_expect_masked(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), 32'h7FFF,
                      "aligned overflow STATUS");

    // core stopped just after member 0's multiframe start until every buffer is full
    // The four starts then complete a window at once, and member 0 writes over its
    // own start word during hold. The first group word pairs a later word of member
    // 0 with the other start words, and the slip check must drop alignment before
    // more than the four words already read come out.
    lag = '{0, 70, 50, 90};
    restart_members(12);
    wait_position(0, 16, 20);
    slip_words = 4;
    core_clock_run = 1'b0;
    #250;
    core_clock_run = 1'b1;
    #200;
    if (slip_words == 4)
      fail("no group word after member 0's start word was overwritten");
    slip_words = 0;
    expect_counters(none, zeros, '{3, 3, 3, 3}, 2, 0, 0, 0, "start word overwritten");
    reg_expect_masked(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), 32'h7FFF,
                      "start word overwritten STATUS");
  endtask

  task automatic reg_burst(logic [15:0] addresses [$], bit write, logic [31:0] wdata);
    int cycles;
    bit first;
    logic [31:0] data;
    @(negedge clk_mgmt);
    reg_req = 1'b1;
    reg_write = write;
    reg_wdata = wdata;
    foreach (addresses[i]) begin
      reg_addr = addresses[i];
      first = i == 0;
      cycles = 0;
      do begin
        @(negedge clk_mgmt);
        cycles++;
      end while (reg_ack !== 1'b1 && cycles < 10);
      if (cycles != (first ? 1 : 2))
        fail($sformatf("back-to-back transfer to 0x%04x took %0d cycles", addresses[i], cycles));
      data = reg_rdata;
      if (!write && data !== shadow_value(addresses[i]))
        fail($sformatf("back-to-back read of 0x%04x gave 0x%08x", addresses[i], data));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic test_registers();
    logic [15:0] mapped [$];
    logic [15:0] unmapped [$];
    logic [15:0] writable [$];
    logic [31:0] patterns [$];
    int cycles;

    // read held across the power-on release
    cycles = 0;
    do begin
      @(negedge clk_mgmt);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 20);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
      fail($sformatf("first read after power-on reset gave 0x%08x", reg_rdata));
    reg_req = 1'b0;
    reg_addr = '0;

    // defaults sent to every domain once
    reg_expect(ADDR_CONFIG_STATUS, CONFIG_STATUS_AFTER_RESET, "right after power-on reset");
    wait_config_delivered(40, "defaults after power-on reset");

    // reset values
    mapped = '{ADDR_ID, ADDR_CONTROL, ADDR_GID, ADDR_PID, ADDR_MAP, ADDR_AVAIL, ADDR_CONFIG_STATUS, ADDR_STATUS,
               ADDR_ALIGN_LOSS, ADDR_SKEW_ALARM, ADDR_OH_MISMATCH, ADDR_MEMBER_LOST};
    for (int k = 0; k < 4; k++) begin
      mapped.push_back(addr_crc_err(k));
      mapped.push_back(addr_oof(k));
      mapped.push_back(addr_ovf(k));
    end
    foreach (mapped[i])
      reg_expect(mapped[i], settled_value(mapped[i]), "reset value");
    unmapped = '{16'h0002, 16'h001C, 16'h0024, 16'h0040, 16'h00FC, 16'h010C, 16'h013C, 16'h0150, 16'h0204,
                 16'h1004, 16'h8020, 16'hFFFC};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address");

    // write and read back
    writable = '{ADDR_CONTROL, ADDR_GID, ADDR_PID, ADDR_MAP, ADDR_AVAIL};
    patterns = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000, 32'h12345678};
    foreach (patterns[p]) begin
      foreach (writable[i])
        reg_write_word(writable[i], patterns[p]);
      foreach (writable[i])
        reg_expect(writable[i], shadow_value(writable[i]), $sformatf("pattern %0d read back", p));
    end

    // read-only, unmapped and counter writes change nothing
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFFFFFF);
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
    reg_write_word(ADDR_CONFIG_STATUS, 32'hFFFFFFFF);
    for (int k = 0; k < 4; k++)
      reg_write_word(addr_crc_err(k), 32'hFFFFFFFF);
    reg_write_word(ADDR_MEMBER_LOST, 32'hFFFFFFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address after write");
    foreach (writable[i])
      reg_expect(writable[i], shadow_value(writable[i]), "after other writes");
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    for (int k = 0; k < 4; k++)
      reg_expect(addr_crc_err(k), 32'h0, "counter after write");

    // back-to-back transfers with the request held high
    reg_burst('{ADDR_CONTROL, ADDR_GID, ADDR_AVAIL}, 1'b1, 32'h0000_0013);
    sh_control = 32'h13;
    sh_gid = 32'h13;
    sh_avail = 32'h13;
    reg_burst('{ADDR_ID, ADDR_CONTROL, ADDR_GID, ADDR_PID, ADDR_MAP, ADDR_AVAIL, 16'h0100}, 1'b0, 32'h0);

    // defaults back, every update delivered
    reg_write_word(ADDR_CONTROL, CONTROL_DEFAULT);
    reg_write_word(ADDR_GID, 32'h0);
    reg_write_word(ADDR_PID, PID_DEFAULT);
    reg_write_word(ADDR_MAP, MAP_DEFAULT);
    reg_write_word(ADDR_AVAIL, 32'h0);
    #200;
    reg_expect(ADDR_CONFIG_STATUS, 32'h0, "updates delivered");
    foreach (mapped[i])
      reg_expect(mapped[i], settled_value(mapped[i]), "defaults restored");
  endtask
