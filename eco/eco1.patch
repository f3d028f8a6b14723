--- a/rtl/overhead_unit.v
+++ b/rtl/overhead_unit.v
@@ -92,13 +92,23 @@ module overhead_unit (
 
   // remote phy fault
   wire status_fault = !aligned || |lost || !(&in_frame) || !(&mf_locked);
+  wire good_check = check && &judged && !(|mismatched);
+  reg  good_before;
+
+  // rpf clears only at the second of two good checks in a row, so that one good
+  // frame among bad ones does not drop it for a frame
+  always @(posedge clk)
+    if (rst || status_fault)
+      good_before <= 1'b0;
+    else if (check)
+      good_before <= good_check;
 
   always @(posedge clk)
     if (rst)
       txf_rpf <= 1'b1;
     else if (status_fault || (check && |mismatched))
       txf_rpf <= 1'b1;
-    else if (check && &judged)
+    else if (good_check && good_before)
       txf_rpf <= 1'b0;
 
   always @(posedge clk)
--- a/tb/aralia_foht_tb.sv
+++ b/tb/aralia_foht_tb.sv
@@ -483,11 +483,20 @@ module aralia_foht_tb #(
   stream_byte_t osmc_expect [$];
   longint fcc_due = 0;
   longint osmc_due = 0;
-  longint rpf_fall_until = -1;
+  longint rpf_fall_at = -1;
   longint rpf_zero_at = -1;
+  longint rpf_zero_until = -1;
   longint rpf_one_at = -1;
+  longint rpf_one_until = -1;
+  longint rpf_fell_at = -1;
+  longint rpf_rose_at = -1;
+  longint check_at [256] = '{default: -1};
   bit prev_rpf = 1'b1;
 
+  // One after a good overhead check with no status fault since, else zero.
+  // A check against a configuration that is still changing leaves it open (-1).
+  int good_run = 0;
+
   // feed-through and time of day
   logic [543:0] ft_history [2];
   int ft_driven = 0;
@@ -507,7 +516,7 @@ module aralia_foht_tb #(
       fail($sformatf("%s byte missing, %0d still queued", name, expect_queue.size()));
   endfunction
 
-  function automatic void overhead_check(bit crc_ok [4]);
+  function automatic void overhead_check(logic [7:0] mfas, bit crc_ok [4]);
     bit all_judged;
     bit mismatch;
     logic [159:0] oh0;
@@ -535,19 +544,30 @@ module aralia_foht_tb #(
     if (osmc_empty)
       osmc_due = core_cycle + 5;
     check_count++;
+    check_at[mfas] = core_cycle;
     if ($realtime < cfg_settled_at) begin
-      rpf_fall_until = core_cycle + 8;
+      if (all_judged && good_run != 0)
+        rpf_fall_at = core_cycle + 1;
+      good_run = all_judged ? -1 : 0;
       return;
     end
     last_check_mismatch = mismatch;
     if (mismatch) begin
       mismatch_count++;
-      rpf_one_at = core_cycle + 6;
+      rpf_one_at = core_cycle + 1;
+      rpf_one_until = core_cycle + 6;
+      good_run = 0;
     end else if (all_judged) begin
       good_check_count++;
-      rpf_fall_until = core_cycle + 8;
-      rpf_zero_at = core_cycle + 8;
-    end
+      if (good_run != 0)
+        rpf_fall_at = core_cycle + 1;
+      if (good_run == 1) begin
+        rpf_zero_at = core_cycle + 1;
+        rpf_zero_until = core_cycle + 8;
+      end
+      good_run = 1;
+    end else
+      good_run = 0;
   endfunction
 
   // a group word whose members sit at different positions is taken only while
@@ -617,6 +637,7 @@ module aralia_foht_tb #(
         fail($sformatf("unexpected realignment to multiframe %0d", mfas));
       realign_count++;
       align_mfas.push_back(mfas);
+      good_run = 0;
       for (int k = 0; k < 4; k++)
         chk_crc_valid[k] = 1'b0;
     end
@@ -648,7 +669,7 @@ module aralia_foht_tb #(
       all_mf_start = all_mf_start && marker[k][1];
     end
     if (index == CRC_WORD && chk_crc_valid[0])
-      overhead_check(crc_ok);
+      overhead_check(mfas, crc_ok);
 
     // time of day
     if (all_mf_start) begin
@@ -671,6 +692,11 @@ module aralia_foht_tb #(
   endfunction
 
   function automatic void check_core_cycle();
+    if (prev_rpf && txf_rpf === 1'b0)
+      rpf_fell_at = core_cycle;
+    if (!prev_rpf && txf_rpf === 1'b1)
+      rpf_rose_at = core_cycle;
+
     if (!core_up) begin
       core_down_cycles++;
       chk_started = 1'b0;
@@ -679,8 +705,12 @@ module aralia_foht_tb #(
       idle_cycles = 0;
       fcc_expect.delete();
       osmc_expect.delete();
+      rpf_fall_at = -1;
       rpf_zero_at = -1;
+      rpf_zero_until = -1;
       rpf_one_at = -1;
+      rpf_one_until = -1;
+      good_run = 0;
       if (core_down_cycles > 2) begin
         if (grp_valid !== 1'b0 || txf_fcc_valid !== 1'b0 || txf_osmc_valid !== 1'b0 || txf_tod_valid !== 1'b0)
           fail("a valid output during core reset");
@@ -698,6 +728,10 @@ module aralia_foht_tb #(
       check_group_word();
     end else begin
       idle_cycles++;
+      // Only a loss of alignment leaves a gap this long, and every status
+      // fault drops alignment, so the count of good checks restarts here.
+      if (idle_cycles == 16)
+        good_run = 0;
       if (grp_data != hold_data || grp_marker != hold_marker)
         fail("grp_data or grp_marker changed while grp_valid was low");
       if (txf_tod_valid === 1'b1)
@@ -708,12 +742,12 @@ module aralia_foht_tb #(
     check_stream_byte("OSMC", txf_osmc_valid, txf_osmc_member, txf_osmc_data, osmc_expect, osmc_due);
 
     // remote PHY fault
-    if (rpf_one_at == core_cycle && txf_rpf !== 1'b1)
+    if (core_cycle >= rpf_one_at && core_cycle <= rpf_one_until && txf_rpf !== 1'b1)
       fail("txf_rpf not set after an overhead mismatch");
-    if (rpf_zero_at == core_cycle && txf_rpf !== 1'b0)
-      fail("txf_rpf not cleared after a good overhead check");
-    if (prev_rpf && txf_rpf === 1'b0 && core_cycle > rpf_fall_until)
-      fail("txf_rpf cleared without a good overhead check");
+    if (core_cycle >= rpf_zero_at && core_cycle <= rpf_zero_until && txf_rpf !== 1'b0)
+      fail("txf_rpf not cleared at the second good overhead check in a row");
+    if (prev_rpf && txf_rpf === 1'b0 && core_cycle != rpf_fall_at)
+      fail("txf_rpf cleared without two good overhead checks in a row");
     if (idle_cycles > 24 && txf_rpf !== 1'b1)
       fail("txf_rpf low while the group is not aligned");
     prev_rpf = txf_rpf;
@@ -1034,7 +1068,7 @@ module aralia_foht_tb #(
       "reset_core": watchdog_ns = 170000.0;
       "reset_mgmt": watchdog_ns = 110000.0;
       "clock_loss": watchdog_ns = 80000.0;
-      "overhead": watchdog_ns = 120000.0;
+      "overhead": watchdog_ns = 220000.0;
       "line_errors": watchdog_ns = 60000.0;
       "relock": watchdog_ns = 90000.0;
       "overflow": watchdog_ns = 70000.0;
--- a/tb/aralia_foht_tests.svh
+++ b/tb/aralia_foht_tests.svh
@@ -1,4 +1,30 @@
   localparam logic [31:0] STATUS_RUNNING = 32'h000010FF;
+  localparam logic [31:0] STATUS_ONE_GOOD_CHECK = 32'h000050FF;
+
+  // txf_rpf against the overhead check of one frame, in core cycles
+  task automatic expect_rpf_held(int frame, string what);
+    if (check_at[frame] < 0)
+      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
+    if (txf_rpf !== 1'b1 || rpf_fell_at > check_at[frame] || rpf_rose_at > check_at[frame])
+      fail($sformatf("%s: txf_rpf %b, fell in cycle %0d, rose in cycle %0d, expected set through cycle %0d (frame %0d)",
+                     what, txf_rpf, rpf_fell_at, rpf_rose_at, check_at[frame] + 1, frame));
+  endtask
+
+  task automatic expect_rpf_cleared_at(int frame, string what);
+    if (check_at[frame] < 0)
+      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
+    if (txf_rpf !== 1'b0 || rpf_fell_at != check_at[frame] + 1)
+      fail($sformatf("%s: txf_rpf %b, fell in cycle %0d, expected to fall in cycle %0d (frame %0d)", what, txf_rpf,
+                     rpf_fell_at, check_at[frame] + 1, frame));
+  endtask
+
+  task automatic expect_rpf_set_at(int frame, string what);
+    if (check_at[frame] < 0)
+      fail($sformatf("%s: no overhead check in frame %0d", what, frame));
+    if (txf_rpf !== 1'b1 || rpf_rose_at != check_at[frame] + 1)
+      fail($sformatf("%s: txf_rpf %b, rose in cycle %0d, expected to rise in cycle %0d (frame %0d)", what, txf_rpf,
+                     rpf_rose_at, check_at[frame] + 1, frame));
+  endtask
 
   task automatic test_workload();
     real gbps;
@@ -75,7 +101,7 @@
       if (round % 4 == 3) begin
         wait_alignment(base + 4, 25000.0);
         wait_position(0, base + 4, 600);
-        reg_expect(ADDR_STATUS, STATUS_RUNNING, $sformatf("round %0d STATUS", round));
+        reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, $sformatf("round %0d STATUS", round));
         expect_counters(none, zeros, zeros, round / 4, 0, 0, 0, $sformatf("round %0d", round));
       end
     end
@@ -146,7 +172,7 @@
     if (!window_complete((spread + 4.0) * core_period, core_period))
       fail("120 ns case too close to the limit");
     wait_position(3, 16, 2000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "120 ns STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "120 ns STATUS");
     expect_counters(none, zeros, zeros, 0, 1, 0, 0, "120 ns");
 
     // 190 ns
@@ -218,7 +244,7 @@
 
     wait_alignment(16, 30000.0);
     wait_position(0, 16, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "after member resets STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after member resets STATUS");
     expect_counters(crc, zeros, zeros, 1, 0, 0, 0, "after member resets");
   endtask
 
@@ -247,13 +273,22 @@
     core_reset_pulse();
     wait_alignment(16, 50000.0);
     wait_position(0, 16, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "after first core reset");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after first core reset");
+    wait_position(0, 17, 1000);
+    expect_rpf_cleared_at(17, "second good check after first core reset");
 
-    // toggles now 0, 0, 1, 0, reset while aligned
+    // toggles now 0, 0, 1, 0, reset while aligned between two good checks
+    // the members stay in frame, the core's bits read their reset values
     core_reset_pulse();
+    reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0),
+               "first cycle after second core reset");
     wait_alignment(24, 50000.0);
     wait_position(0, 24, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "after second core reset");
+    expect_rpf_held(24, "first good check after second core reset");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after second core reset");
+    wait_position(0, 25, 1000);
+    expect_rpf_cleared_at(25, "second good check after second core reset");
+    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two good checks after second core reset");
     expect_counters(zeros, zeros, zeros, -1, 0, 0, 0, "after core resets");
   endtask
 
@@ -327,7 +362,7 @@
     start_streams(4);
     wait_alignment(8, 25000.0);
     wait_position(0, 8, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "written GID STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "written GID STATUS");
     mgmt_reset_across_check(ADDR_CONFIG_STATUS, "after two writes");
     wait_position(0, 10, 1000);
     reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b1, 1'b0, 1'b1, 1'b1), "default GID STATUS");
@@ -336,7 +371,7 @@
     // one write
     reg_write_word(ADDR_GID, 32'h5A5A5);
     wait_position(0, 11, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "GID written again STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "GID written again STATUS");
     mgmt_reset_across_check(ADDR_CONTROL, "after one write");
     wait_position(0, 13, 1000);
     reg_expect(ADDR_OH_MISMATCH, 1, "default GID again OH_MISMATCH");
@@ -488,7 +523,7 @@
     expect_counters('{0, 1, 0, 0}, zeros, zeros, 0, 0, 0, 0, "frame 8");
 
     wait_position(0, 9, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "frame 9 STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "frame 9 STATUS");
 
     // GID, PID with a CRC error, MAP and AVAIL
     wait_position(0, 10, 1000);
@@ -510,7 +545,7 @@
     expect_counters('{1, 0, 1, 0}, zeros, zeros, 0, 0, 0, 0, "after clear");
 
     wait_position(0, 14, 1000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "frame 14 STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "frame 14 STATUS");
     if (mismatch_count != 3)
       fail($sformatf("%0d mismatched checks seen", mismatch_count));
 
@@ -538,6 +573,55 @@
     end
     wait_position(3, 21, 1000);
     reg_expect(ADDR_STATUS, status_word(4'hF, 4'hF, 4'h0, 1'b0, 1'b0, 1'b1, 1'b0), "consecutive MFAS values");
+
+    // mismatches and CRC errors around good checks, frames 24 to 35
+    fault[0][25] = 7'b0000100;
+    fault[3][27] = 7'b0001000;
+    fault[3][29] = 7'b0000010;
+    fault[0][34] = 7'b0000010;
+    fault[1][35] = 7'b0010000;
+    allow_realign = 1'b1;
+    wait_alignment(24, 25000.0);
+    wait_position(0, 24, 1000);
+    expect_rpf_held(24, "first good check after realignment");
+
+    // one good check between mismatches
+    wait_position(0, 26, 1000);
+    expect_rpf_held(24, "good check between mismatches");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "good check between mismatches STATUS");
+    wait_position(0, 27, 1000);
+    expect_rpf_held(24, "mismatch after one good check");
+
+    // member 3 not judged between good checks, then two good checks in a row
+    wait_position(0, 29, 1000);
+    expect_rpf_held(24, "member 3 not judged after a good check");
+    wait_position(0, 30, 1000);
+    expect_rpf_held(24, "good check after member 3 was not judged");
+    wait_position(0, 31, 1000);
+    expect_rpf_cleared_at(31, "second of two good checks");
+    reg_expect(ADDR_STATUS, STATUS_RUNNING, "two good checks STATUS");
+
+    // member 1 lost for 40 ns after a good check
+    wait_position(1, 31, 3000);
+    rx_clock_run[1] = 1'b0;
+    #40;
+    if (txf_rpf !== 1'b1)
+      fail("txf_rpf low with member 1 lost");
+    rx_clock_run[1] = 1'b1;
+    wait_alignment(32, 25000.0);
+    wait_position(0, 32, 1000);
+    expect_rpf_held(32, "first good check after member 1 was lost");
+    wait_position(0, 33, 1000);
+    expect_rpf_cleared_at(33, "second good check after member 1 was lost");
+
+    // member 0 not judged leaves RPF clear, then a mismatch sets it
+    wait_position(0, 34, 1000);
+    if (txf_rpf !== 1'b0 || rpf_fell_at != check_at[33] + 1)
+      fail($sformatf("member 0 not judged: txf_rpf %b, fell in cycle %0d, expected clear since cycle %0d", txf_rpf,
+                     rpf_fell_at, check_at[33] + 1));
+    wait_position(0, 35, 1000);
+    expect_rpf_set_at(35, "mismatch after RPF cleared");
+    expect_counters('{2, 0, 1, 1}, zeros, zeros, 2, 0, 3, 1, "after the good check runs");
   endtask
 
   task automatic test_line_errors();
@@ -592,7 +676,7 @@
     if (!window_complete((spread + 4.0) * core_period, core_period))
       fail("120 ns case too close to the limit");
     wait_position(0, 24, 2000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "120 ns STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "120 ns STATUS");
     expect_counters(none, zeros, zeros, 2, 0, 0, 0, "120 ns");
   endtask
 
@@ -618,7 +702,7 @@
     core_clock_run = 1'b1;
     wait_alignment(8, 15000.0);
     wait_position(0, 8, 2000);
-    reg_expect(ADDR_STATUS, STATUS_RUNNING, "after overflow STATUS");
+    reg_expect(ADDR_STATUS, STATUS_ONE_GOOD_CHECK, "after overflow STATUS");
     expect_counters(none, zeros, '{1, 1, 1, 1}, 0, 0, 0, 0, "stopped across the starts");
 
     // core stopped twice in one frame while aligned
