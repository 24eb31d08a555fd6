diff --git a/tb/stap_tb.sv b/tb/stap_tb.sv
index cb278bf..56c463d 100644
--- a/tb/stap_tb.sv
+++ b/tb/stap_tb.sv
@@ -361,22 +361,23 @@ module stap_tb;
           $sformatf("%0s at 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected & mask));
   endtask
 
-  // Poll ID until the core answers
-  task automatic wait_ready(int limit);
+  // Poll a register, ID unless told otherwise, until the core answers
+  task automatic wait_ready(int limit, logic [15:0] address = ID_ADDRESS, logic [31:0] expected = ID_VALUE,
+                            string name = "ID");
     transfer_t result;
     for (int attempt = 0; attempt < limit; attempt++) begin
-      ahb_transfer(1'b0, ID_ADDRESS, 32'h0, 3'd2, 1'b0, result);
+      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, result);
 
       // Skip a transfer that the slave did not see, still held by its reset synchronizer
       if (result.response == RESPONSE_OKAY && result.waits == 0
           && result.taken_time < fabric_release_time + 3.0 * fabric_period_ps())
         continue;
       if (result.response == RESPONSE_OKAY) begin
-        check(result.data == ID_VALUE, $sformatf("ID reads 0x%08h", result.data));
+        check(result.data == expected, $sformatf("%0s reads 0x%08h", name, result.data));
         return;
       end
       if (result.response != RESPONSE_ERROR)
-        fail($sformatf("ID read while the core is not ready ended %s", response_name(result.response)));
+        fail($sformatf("%0s read while the core is not ready ended %s", name, response_name(result.response)));
     end
     fail($sformatf("no OKAY after %0d transfers following a reset", limit));
   endtask
@@ -488,6 +489,8 @@ module stap_tb;
   bit background_on = 1'b0;
   longint background_edge [256];
   int background_count = 0;
+  bit background_drop = 1'b0;
+  int background_drops = 0;
 
   // Drive one sample so that its edge 0 is the given edge
   task automatic drive_sample(longint number, logic [111:0] data);
@@ -549,6 +552,13 @@ module stap_tb;
       drive_sample(next, random_sample(state));
       background_edge[background_count % 256] = next;
       background_count++;
+
+      // Send a sample half a period early when asked, to be dropped
+      if (background_drop) begin
+        drive_sample(next + SAMPLE_PERIOD / 2, '0);
+        background_drop = 1'b0;
+        background_drops++;
+      end
       next = next + SAMPLE_PERIOD;
     end
   endtask
@@ -1891,7 +1901,7 @@ module stap_tb;
     check_read_write(P_INIT_ADDRESS, 32'h00FF_FFFF, 32'h0, "P_INIT");
     check_read_write(W_START_ADDRESS, 32'hFFFF_FFFF, 32'h0, "W_START");
     check_read_write(W_START_TAP_ADDRESS, 32'h0000_001F, 32'h0, "W_START_TAP");
-    check_read_write(IRQ_ENABLE_ADDRESS, 32'h0000_00FF, 32'h0, "IRQ_ENABLE");
+    check_read_write(IRQ_ENABLE_ADDRESS, 32'h0000_01FF, 32'h0, "IRQ_ENABLE");
     for (int link = 0; link < LINKS; link++) begin
       check_read_write(link_address(link, CARRIER_RATE), 32'hFFFF_FFFF, 32'h0, "CARRIER_RATE");
       check_read_write(link_address(link, CODE_RATE), 32'hFFFF_FFFF, 32'h0, "CODE_RATE");
@@ -1960,18 +1970,18 @@ module stap_tb;
     expect_word(link_address(0, CODE_PHASE), 32'h0008_0000, '1, "link 0 CODE_PHASE after 25 samples");
     expect_word(link_address(0, UPDATE_COUNT), base + 2, '1, "link 0 UPDATE_COUNT after one update");
     expect_word(STATUS_ADDRESS, 32'h101, 32'hFFFF_FFFF, "STATUS after an update with den = 0");
-    expect_word(IRQ_STATUS_ADDRESS, 32'h11, '1, "IRQ_STATUS after dumps and an update");
+    expect_word(IRQ_STATUS_ADDRESS, 32'h111, '1, "IRQ_STATUS after dumps and an update");
     write_word(CTRL_ADDRESS, CTRL_RESET);
     check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
     write_word(IRQ_ENABLE_ADDRESS, 32'h01);
     wait_irq(1'b1, 6, "after enabling the dump interrupt");
     write_word(IRQ_STATUS_ADDRESS, 32'h01);
     wait_irq(1'b0, 6, "after clearing the dump interrupt");
-    expect_word(IRQ_STATUS_ADDRESS, 32'h10, '1, "IRQ_STATUS after clearing the dump bit");
+    expect_word(IRQ_STATUS_ADDRESS, 32'h110, '1, "IRQ_STATUS after clearing the dump bit");
     write_word(IRQ_ENABLE_ADDRESS, 32'hF0);
     wait_irq(1'b1, 6, "after enabling the update interrupts");
     write_word(IRQ_STATUS_ADDRESS, 32'h0);
-    expect_word(IRQ_STATUS_ADDRESS, 32'h10, '1, "IRQ_STATUS after writing 0");
+    expect_word(IRQ_STATUS_ADDRESS, 32'h110, '1, "IRQ_STATUS after writing 0");
     write_word(IRQ_STATUS_ADDRESS, 32'h10);
     wait_irq(1'b0, 6, "after clearing the update interrupt");
     write_word(STATUS_ADDRESS, 32'h0);
@@ -2329,6 +2339,327 @@ module stap_tb;
     expect_word(STATUS_ADDRESS, 32'h2, 32'h2, "STATUS.overrun after samples around a core reset");
   endtask
 
+  // Overrun interrupt, IRQ_STATUS and IRQ_ENABLE bit 8
+  //
+  // A dropped sample sets STATUS.overrun and IRQ_STATUS bit 8 at its edge 1, the edge
+  // after sample_valid is sampled, and a write reaches a global register at edge 5 of
+  // the transfer. The sweep that clears STATUS.overrun holds the bench to both edges.
+  localparam int DROP_SET_EDGE = 1;
+  localparam int REGISTER_EDGE = 5;
+  logic [31:0] expected_status = '0;
+  logic [31:0] expected_count = '0;
+  logic [31:0] expected_pending = '0;
+  logic [31:0] expected_enable = '0;
+  longint last_accepted = -1000;
+  int irq_rises = 0;
+  real irq_rise_time = 0.0;
+  int same_cycle_trials = 0;
+
+  // Count the rises of irq
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_time = now_ps();
+  end
+
+  // Read the four registers that a drop or a clear can change
+  task automatic check_overrun_state(string step);
+    expect_word(STATUS_ADDRESS, expected_status, '1, {"STATUS ", step});
+    expect_word(OVERRUN_COUNT_ADDRESS, expected_count, '1, {"OVERRUN_COUNT ", step});
+    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, {"IRQ_STATUS ", step});
+    expect_word(IRQ_ENABLE_ADDRESS, expected_enable, '1, {"IRQ_ENABLE ", step});
+  endtask
+
+  function automatic void count_drop();
+    if (expected_count != 32'hFFFF)
+      expected_count++;
+    expected_status |= 32'h2;
+    expected_pending |= IRQ_OVERRUN;
+  endfunction
+
+  // Accept a sample, then drop one a given number of cycles later
+  task automatic drop_sample(int gap, output longint dropped);
+    longint accepted;
+    accepted = core_edge + 2;
+    if (accepted < last_accepted + SAMPLE_PERIOD)
+      accepted = last_accepted + SAMPLE_PERIOD;
+    drive_sample(accepted, '0);
+    last_accepted = accepted;
+    dropped = accepted + gap;
+    drive_sample(dropped, '0);
+    count_drop();
+  endtask
+
+  function automatic bit irq_quiet(int rises);
+    return irq_rises == rises && irq === 1'b0;
+  endfunction
+
+  // Count the fabric_clk edges after one time, up to and including another
+  function automatic int fabric_edges_between(real from_ps, real to_ps);
+    return int'($floor((to_ps + 0.5 - fabric_start_ps) / fabric_period_ps()))
+         - int'($floor((from_ps + 0.5 - fabric_start_ps) / fabric_period_ps()));
+  endfunction
+
+  // Time irq from the core edge at which a drop sets bit 8, the bit enabled. The level
+  // is registered at the next core edge, then passes two stages and a register on
+  // fabric_clk, so irq rises 2 to 3 fabric cycles after that edge.
+  task automatic irq_delay_trial(int shift, inout real shortest, inout real longest);
+    longint dropped;
+    real set_time;
+    real delay;
+    real after_level;
+    int rises;
+    int edges;
+
+    rises = irq_rises;
+    drop_sample(8 + shift, dropped);
+    wait_fabric(5);
+    set_time = core_edge_time(dropped + DROP_SET_EDGE);
+    check(irq_rises == rises + 1 && irq === 1'b1,
+          $sformatf("irq delay: irq rose %0d times after a drop with IRQ_ENABLE bit 8 set, and is %b", irq_rises - rises,
+                    irq));
+    if (irq_rises == rises + 1) begin
+      delay = (irq_rise_time - set_time) / fabric_period_ps();
+      after_level = (irq_rise_time - set_time - core_period_ps()) / fabric_period_ps();
+      edges = fabric_edges_between(set_time, irq_rise_time);
+      check(after_level > 1.999 && after_level < 3.001,
+            $sformatf("irq delay: irq rose %0.2f fabric cycles after the level, %0.2f after IRQ_STATUS bit 8 set at core edge %0d",
+                      after_level, delay, dropped + DROP_SET_EDGE));
+      note($sformatf("irq delay: bit 8 set at core edge %0d, irq high at fabric edge %0d after it, %0.2f fabric cycles later (%0.2f after the level)",
+                     dropped + DROP_SET_EDGE, edges, delay, after_level));
+      if (delay < shortest)
+        shortest = delay;
+      if (delay > longest)
+        longest = delay;
+    end
+    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
+    expected_pending &= ~IRQ_OVERRUN;
+    wait_irq(1'b0, 6, "after clearing IRQ_STATUS bit 8");
+  endtask
+
+  // Clear STATUS.overrun or IRQ_STATUS bit 8 near a dropped sample, which sets both
+  task automatic drop_clear_meeting(bit interrupt, int offset);
+    transfer_t result;
+    logic [15:0] address;
+    logic [31:0] mask;
+    logic [31:0] data;
+    longint dropped;
+    longint set_edge;
+    longint landing;
+    bit exact;
+    bit still_set;
+    string meeting;
+    string name;
+
+    address = interrupt ? IRQ_STATUS_ADDRESS : STATUS_ADDRESS;
+    mask = interrupt ? IRQ_OVERRUN : 32'h2;
+    name = interrupt ? "IRQ_STATUS" : "STATUS";
+    meeting = {"drop meets ", interrupt ? "an " : "a ", name, " clear"};
+
+    // Move the drop against the fabric clock too, so that every edge of the write is met
+    dropped = core_edge + 70 + (offset + 3) % 3;
+    set_edge = dropped + DROP_SET_EDGE;
+    fork
+      begin
+        drive_sample(dropped - 20, '0);
+        drive_sample(dropped, '0);
+      end
+      begin
+        wait_core_edge(dropped - offset);
+        ahb_transfer(1'b1, address, mask, 3'd2, 1'b0, result);
+      end
+    join
+    last_accepted = dropped - 20;
+    check(result.response == RESPONSE_OKAY, $sformatf("%0s: the clear ended %0s", meeting,
+                                                      response_name(result.response)));
+    read_word(address, data);
+    still_set = ((data & mask) != 0);
+    judge_order(meeting, set_edge, result, 1'b1, REGISTER_EDGE - 1, !still_set, still_set,
+                $sformatf("bit set at core edge %0d, transfer %0d to %0d, %0s 0x%08h", set_edge, result.taken_edge,
+                          result.end_edge, name, data));
+
+    // Name the edges when the clear lands in the cycle that the drop sets the bit
+    landing = request_edge(result, 1'b1, exact) + REGISTER_EDGE - 1;
+    if (exact && set_edge == landing) begin
+      same_cycle_trials++;
+      note($sformatf("%0s in one cycle: sample_valid sampled at core edge %0d (edge %0d of the write), the bit set and the clear landing at core edge %0d (edge %0d), the bit reads %0d",
+                     meeting, dropped, REGISTER_EDGE - DROP_SET_EDGE, landing, REGISTER_EDGE, still_set));
+    end
+
+    // Carry the outcome into the expected state, and check the other bits
+    count_drop();
+    if (!still_set && interrupt)
+      expected_pending &= ~IRQ_OVERRUN;
+    if (!still_set && !interrupt)
+      expected_status &= ~32'h2;
+    check_overrun_state({"in ", meeting});
+  endtask
+
+  // Tell release 1.2 from 1.1 as firmware does
+  task automatic revision_probe(output bit overrun_irq, output logic [31:0] enables);
+    logic [31:0] data;
+    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
+    read_word(IRQ_ENABLE_ADDRESS, enables);
+    write_word(IRQ_ENABLE_ADDRESS, enables | IRQ_OVERRUN);
+    read_word(IRQ_ENABLE_ADDRESS, data);
+    write_word(IRQ_ENABLE_ADDRESS, enables);
+    overrun_irq = data[8];
+  endtask
+
+  task automatic test_overrun_irq();
+    longint dropped;
+    int rises;
+    bit overrun_irq;
+    logic [31:0] enables;
+    real shortest;
+    real longest;
+
+    power_on(1'b0);
+    wait_init_done();
+
+    // Check the reset values
+    note("reset values");
+    expected_status = 32'h1;
+    expected_count = 32'h0;
+    expected_pending = 32'h0;
+    expected_enable = 32'h0;
+    check_overrun_state("after reset");
+    check(irq === 1'b0, "irq high after reset");
+
+    // Leave a dump of link 0 pending with its interrupt disabled and the others enabled
+    note("dump pending, the other interrupts enabled");
+    write_word(link_address(0, CODE_LENGTH), 32'd1);
+    write_word(link_address(0, CODE_RATE), 32'h0008_0000);
+    last_accepted = core_edge + 2;
+    drive_sample(last_accepted, '0);
+    wait_core(SAMPLE_PERIOD + 12);
+    write_word(link_address(0, CODE_RATE), 32'h0);
+    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
+    expected_pending = 32'h01;
+    expected_enable = 32'hFE;
+    check_overrun_state("with a dump pending");
+    rises = irq_rises;
+
+    // Set bit 8 by a dropped sample, its interrupt disabled
+    note("set by a dropped sample");
+    drop_sample(10, dropped);
+    check_overrun_state("after a dropped sample");
+
+    // Enable bit 8, then disable it again
+    note("enable mask");
+    check(irq_quiet(rises), "enable mask: irq rose with IRQ_STATUS bit 8 set and IRQ_ENABLE bit 8 clear");
+    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
+    expected_enable = 32'h1FE;
+    wait_irq(1'b1, 6, "after enabling the overrun interrupt");
+    expect_word(IRQ_ENABLE_ADDRESS, expected_enable, '1, "IRQ_ENABLE with bit 8 set");
+    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
+    expected_enable = 32'hFE;
+    wait_irq(1'b0, 6, "after disabling the overrun interrupt");
+    rises = irq_rises;
+
+    // Clear STATUS.overrun, write 0 and the low bits to IRQ_STATUS, then clear bit 8
+    note("clear by writing 1");
+    write_word(STATUS_ADDRESS, 32'h2);
+    expected_status = 32'h1;
+    check_overrun_state("after clearing STATUS.overrun");
+    write_word(IRQ_STATUS_ADDRESS, 32'h0);
+    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after writing 0");
+    write_word(IRQ_STATUS_ADDRESS, 32'hFE);
+    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after writing 1 to bits 7 to 1");
+    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
+    expected_pending = 32'h01;
+    check_overrun_state("after writing 1 to IRQ_STATUS bit 8");
+
+    // Enable bit 8 alone, then with the others, while it is clear
+    note("enable alone");
+    write_word(IRQ_ENABLE_ADDRESS, IRQ_OVERRUN);
+    expect_word(IRQ_ENABLE_ADDRESS, IRQ_OVERRUN, '1, "IRQ_ENABLE with bit 8 alone");
+    wait_fabric(6);
+    check(irq_quiet(rises), "enable alone: irq rose with IRQ_ENABLE 0x100 and IRQ_STATUS bit 8 clear");
+    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
+    expected_enable = 32'h1FE;
+    wait_fabric(6);
+    check(irq_quiet(rises), "enable alone: irq rose with IRQ_ENABLE 0x1FE and IRQ_STATUS 0x001");
+    check_overrun_state("with bit 8 enabled and clear");
+
+    // Time irq after drops at several phases of the two clocks
+    note("irq delay");
+    shortest = 10.0;
+    longest = 0.0;
+    for (int shift = 0; shift < 6; shift++)
+      irq_delay_trial(shift, shortest, longest);
+    note($sformatf("irq delay: %0.2f to %0.2f fabric cycles after IRQ_STATUS bit 8 sets", shortest, longest));
+    check_overrun_state("after the delay trials");
+
+    // Move a drop across a clear of STATUS.overrun, then of IRQ_STATUS bit 8
+    note("drop meets a clear");
+    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
+    expected_enable = 32'hFE;
+    rises = irq_rises;
+    same_cycle_trials = 0;
+    for (int offset = -2; offset <= 32; offset++)
+      drop_clear_meeting(1'b0, offset);
+    check(same_cycle_trials > 0, "drop meets a STATUS clear: no clear landed in the cycle of a drop");
+    close_meeting("drop meets a STATUS clear");
+    same_cycle_trials = 0;
+    for (int offset = -2; offset <= 32; offset++)
+      drop_clear_meeting(1'b1, offset);
+    check(same_cycle_trials > 0, "drop meets an IRQ_STATUS clear: no clear landed in the cycle of a drop");
+    close_meeting("drop meets an IRQ_STATUS clear");
+    check(irq_quiet(rises), "drop meets a clear: irq rose with IRQ_ENABLE bit 8 clear");
+
+    // Probe the revision with bit 8 set and disabled, then clear and enabled
+    note("revision probe");
+    drop_sample(10, dropped);
+    rises = irq_rises;
+    revision_probe(overrun_irq, enables);
+    expected_pending &= ~IRQ_OVERRUN;
+    note($sformatf("revision probe: IRQ_ENABLE bit 8 reads %0d, enables 0x%03h written back", overrun_irq, enables));
+    check(overrun_irq, "revision probe: IRQ_ENABLE bit 8 reads 0, as on release 1.1");
+    check_overrun_state("after the revision probe");
+    check(irq_quiet(rises), "revision probe: irq rose with the other enabled bits clear");
+    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
+    expected_enable = 32'h1FE;
+    revision_probe(overrun_irq, enables);
+    note($sformatf("revision probe with bit 8 enabled: IRQ_ENABLE bit 8 reads %0d, enables 0x%03h written back",
+                   overrun_irq, enables));
+    check(overrun_irq, "revision probe with bit 8 enabled: IRQ_ENABLE bit 8 reads 0");
+    check_overrun_state("after the revision probe with bit 8 enabled");
+    check(irq_quiet(rises), "revision probe with bit 8 enabled: irq rose with the other enabled bits clear");
+
+    // Drop samples until OVERRUN_COUNT saturates, then once more after clearing bit 8
+    note("saturated OVERRUN_COUNT");
+    wait_core(SAMPLE_PERIOD);
+    core_settle();
+    sample_valid = 1'b1;
+    wait_core(68000);
+    core_settle();
+    sample_valid = 1'b0;
+    last_accepted = core_edge;
+    expected_count = 32'hFFFF;
+    expected_status |= 32'h2;
+    expected_pending |= IRQ_OVERRUN;
+    check_overrun_state("after 68,000 cycles of sample_valid");
+    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
+    expected_pending &= ~IRQ_OVERRUN;
+    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after clearing bit 8 at a saturated count");
+    drop_sample(10, dropped);
+    check_overrun_state("after a drop at a saturated count");
+
+    // Reset the core with bit 8 set and enabled
+    note("core reset");
+    wait_irq(1'b1, 6, "before the core reset");
+    pulse_core_reset();
+    wait_ready(40, IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS in the first access after a core reset");
+    last_accepted = -1000;
+    check(irq === 1'b0, "irq high after a core reset");
+    wait_init_done();
+    expected_status = 32'h1;
+    expected_count = 32'h0;
+    expected_pending = 32'h0;
+    expected_enable = 32'h0;
+    check_overrun_state("after a core reset");
+  endtask
+
   task automatic test_mbist();
     transfer_t result;
     longint start;
@@ -2415,6 +2746,7 @@ module stap_tb;
   logic [31:0] register_other [2];
   bit register_either [2];
   logic [31:0] background_ctrl = 32'h0006_00F1;
+  logic [31:0] background_enable = 32'h0000_0101;
   int trials = 0;
   int okay_after_reset = 0;
   int error_after_reset = 0;
@@ -2443,13 +2775,26 @@ module stap_tb;
     register_either[index] = 1'b0;
   endtask
 
+  // Check that the stream dropped its early sample, and that IRQ_STATUS bit 8 is set and
+  // enabled for the next reset
+  task automatic check_overrun_mark(int served, string when);
+    for (int cycle = 0; cycle < 2 * SAMPLE_PERIOD && background_drops == served; cycle++)
+      wait_core(1);
+    check(background_drops > served, {"the stream sent no early sample ", when});
+    expect_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN, IRQ_OVERRUN, {"IRQ_STATUS bit 8 after a dropped sample ", when});
+    expect_word(IRQ_ENABLE_ADDRESS, background_enable, '1, {"IRQ_ENABLE ", when});
+  endtask
+
   // Set up registers and correlator activity that a core reset clears
   task automatic background_setup();
+    int served;
+    served = background_drops;
+    background_drop = background_on;
     write_word(CTRL_ADDRESS, background_ctrl);
     write_word(link_address(0, CODE_LENGTH), 32'd4);
     write_word(link_address(0, CODE_RATE), 32'h0008_0000);
     write_word(link_address(2, CODE_RATE), 32'h0009_1234);
-    write_word(IRQ_ENABLE_ADDRESS, 32'h01);
+    write_word(IRQ_ENABLE_ADDRESS, background_enable);
     for (int index = 0; index < 2; index++) begin
       register_value[index] = $urandom() & register_mask[index];
       register_either[index] = 1'b0;
@@ -2457,6 +2802,8 @@ module stap_tb;
     end
     cycle_tracked = 1'b0;
     check_cycle();
+    if (background_on)
+      check_overrun_mark(served, "in the setup after a core reset");
   endtask
 
   task automatic reset_pulse(int kind);
@@ -2481,12 +2828,22 @@ module stap_tb;
   task automatic recover(int kind, string what, real busy_until = 0.0);
     real released;
     logic [31:0] data;
+    logic [15:0] first;
+    logic [15:0] second;
     released = (kind == 1) ? fabric_release_time : core_release_time;
     if (kind == 2 && fabric_release_time > released)
       released = fabric_release_time;
     if (busy_until > released)
       released = busy_until;
-    wait_ready(30);
+
+    // Read IRQ_STATUS or IRQ_ENABLE, in turn, in the first access after a core reset
+    first = (trials % 2) ? IRQ_ENABLE_ADDRESS : IRQ_STATUS_ADDRESS;
+    second = (trials % 2) ? IRQ_STATUS_ADDRESS : IRQ_ENABLE_ADDRESS;
+    if (kind == 1)
+      wait_ready(30);
+    else
+      wait_ready(30, first, 32'h0, $sformatf("%0s in the first access after a %0s, %0s",
+                                             (trials % 2) ? "IRQ_ENABLE" : "IRQ_STATUS", kind_name(kind), what));
     check(now_ps() - released < 24.0 * fabric_period_ps(),
           $sformatf("no OKAY until %0.1f ns after the %0s ended (%0s)", (now_ps() - released) / 1000.0,
                     kind_name(kind), what));
@@ -2494,8 +2851,12 @@ module stap_tb;
       expect_word(CTRL_ADDRESS, background_ctrl, '1, {"CTRL after a fabric reset, ", what});
       check_cycle();
       wait_irq(1'b1, 8, {"again after a fabric reset, ", what});
+      expect_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN, IRQ_OVERRUN, {"IRQ_STATUS bit 8 after a fabric reset, ", what});
+      expect_word(IRQ_ENABLE_ADDRESS, background_enable, '1, {"IRQ_ENABLE after a fabric reset, ", what});
       return;
     end
+    expect_word(second, 32'h0, '1, $sformatf("%0s after a %0s, %0s", (trials % 2) ? "IRQ_STATUS" : "IRQ_ENABLE",
+                                             kind_name(kind), what));
     for (int index = 0; index < 2; index++) begin
       register_value[index] = register_reset[index];
       register_either[index] = 1'b0;
@@ -2711,6 +3072,7 @@ module stap_tb;
   endtask
 
   task automatic reset_setup();
+    int served;
     power_on(1'b0);
     for (int index = 0; index < POOL; index++) begin
       pool_address[index] = code_address(index % LINKS, 16 * index + 5);
@@ -2723,9 +3085,12 @@ module stap_tb;
     fork
       background_stream();
     join_none
+    served = background_drops;
+    background_drop = 1'b1;
     wait_core(6 * SAMPLE_PERIOD);
     wait_irq(1'b1, 4, "after the first dump");
     measure_transfer();
+    check_overrun_mark(served, "before the first reset");
   endtask
 
   task automatic test_resets();
@@ -3553,6 +3918,7 @@ module stap_tb;
       "resets":       test_resets();
       "random_resets": test_random_resets();
       "meetings":     test_meetings();
+      "overrun_irq":  test_overrun_irq();
       default:        fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tb/stap_tb_pkg.sv b/tb/stap_tb_pkg.sv
index 4e0486d..48f4b16 100644
--- a/tb/stap_tb_pkg.sv
+++ b/tb/stap_tb_pkg.sv
@@ -44,6 +44,7 @@ package stap_tb_pkg;
   localparam logic [31:0] W_START_RESET = 32'h0000_4000;
   localparam logic [31:0] CTRL_MASK     = 32'h000F_00F1;
   localparam logic [31:0] STATUS_STICKY = 32'h0000_0F06;
+  localparam logic [31:0] IRQ_OVERRUN   = 32'h0000_0100;
 
   localparam int CARRIER_COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
   localparam int CARRIER_SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
