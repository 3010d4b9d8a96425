--- a/tb/saic_eq_tb.sv	2026-12-23 02:47:06.629431051 +0000
+++ b/tb/saic_eq_tb.sv	2026-12-23 03:09:39.388149975 +0000
@@ -1712,6 +1712,377 @@
     finish_run(1000);
   endtask
 
+  // Drop and done events across the clocks and the resets
+  localparam int DROPS_SUSTAINED = 2500;
+  localparam int DROPS_SWEEP_FIRST = -6;
+  localparam int DROPS_SWEEP_LAST = 0;
+  int drops_core_base = 0;
+  int done_expected = 0;
+  int done_latency [2] = '{-1, -1};
+  int drops_case_burst = 0;
+
+  task automatic drops_check_count(input string what);
+    logic [31:0] value;
+    axil_read(ADDR_COUNT, value);
+    if (value[15:0] !== 16'(done_expected) || value[31:16] !== 16'(drops_expected))
+      fail($sformatf("%s: COUNT gives %0d done and %0d dropped, expected %0d and %0d", what, value[15:0], value[31:16],
+                     done_expected, drops_expected));
+  endtask
+
+  // Reads IRQ_STATUS against the bits expected, then clears the bits that are set.
+  task automatic drops_check_status(input logic [1:0] expected, input string what);
+    logic [31:0] value;
+    axil_read(ADDR_IRQ_STATUS, value);
+    if (value !== {30'd0, expected}) fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, value, {30'd0, expected}));
+    if (expected != 2'b00) begin
+      axil_write(ADDR_IRQ_STATUS, {30'd0, expected});
+      check_register(ADDR_IRQ_STATUS, 32'h0, {what, ", after the clear"});
+    end
+  endtask
+
+  // Dropped bursts of one transfer, period cycles apart, the last with its handshake at edge last
+  task automatic drops_push(input int count, input int period, input longint last);
+    longint first;
+    first = last - longint'(count - 1) * period;
+    if (first <= cycle + 1) fail("dropped bursts planned too late");
+    void'(feed_push(generated_item(1, count, period - 1, first)));
+  endtask
+
+  task automatic drops_landed(input int count_before, input int count, input longint last, input string what);
+    longint start;
+    start = cycle;
+    while (drops_expected < count_before + count || feed_busy) begin
+      ctrl_wait(1);
+      if (cycle - start > longint'(count) * 4 + 200) fail($sformatf("%s: the dropped bursts were not taken", what));
+    end
+    if (drops_expected != count_before + count || tlast_cycle_last != last)
+      fail($sformatf("%s: %0d bursts dropped, the last at edge %0d, planned %0d ending at %0d", what,
+                     drops_expected - count_before, tlast_cycle_last, count, last));
+  endtask
+
+  // Raw core reset over span rising edges from edge r on, or with span 0 a pulse from a quarter period after
+  // edge r - 1 to a quarter period before edge r. Either way the synchronized reset rises at edge r.
+  task automatic drops_reset_assert(input int span, input longint r);
+    if (cycle >= r - 1) fail("core reset planned too late");
+    wait_until_cycle(r - 1);
+    if (span == 0) begin
+      #(drive_delay - control_delay);
+      core_rst_n = 1'b0;
+      #(period_ns / 2.0);
+      core_rst_n = 1'b1;
+    end else begin
+      core_rst_n = 1'b0;
+    end
+  endtask
+
+  task automatic drops_reset_release(input int span, input longint r);
+    if (span > 0) begin
+      wait_until_cycle(r - 1 + span);
+      core_rst_n = 1'b1;
+    end
+  endtask
+
+  // A tlast taken on edge r still ends its burst, so the discard starts after it.
+  task automatic drops_reset_edge(input longint r);
+    @(posedge core_clk);
+    @(negedge core_clk);
+    if (cycle != r) fail($sformatf("core reset took effect at edge %0d, planned %0d", cycle, r));
+    discarding = 1'b1;
+    drops_core_base = drops_expected;
+  endtask
+
+  // The soft stream is idle three edges into the reset, and what it had in flight is lost.
+  task automatic drops_reset_flush(input longint r);
+    wait_until_cycle(r + 3);
+    if (word_index != 0) begin
+      $display("core reset cut a soft packet after %0d words", word_index);
+      packets_cut++;
+    end
+    packet_queue.delete();
+    result_queue.delete();
+    word_index = 0;
+  endtask
+
+  // The core's reset ends after edge r + span + 2, and the first cycle after it can carry a transfer.
+  task automatic drops_first_transfer(input int span, input longint r, input string what);
+    wait_until_cycle(r + 1);
+    while (!s_fire) begin
+      ctrl_wait(1);
+      if (cycle > r + span + 40) fail($sformatf("%s: no transfer taken after the core reset", what));
+    end
+    if (cycle != r + span + 3)
+      fail($sformatf("%s: first transfer after the core reset taken at edge r + %0d, expected r + %0d", what, cycle - r, span + 3));
+  endtask
+
+  task automatic drops_wait_discard(input string what);
+    longint start;
+    start = cycle;
+    while (discarding || feed_busy) begin
+      ctrl_wait(1);
+      if (cycle - start > 2000) fail($sformatf("%s: the burst offered after the core reset was not taken", what));
+    end
+  endtask
+
+  // A legal burst processed to its end, tlast on the given axi_clk phase. Its done event must reach
+  // COUNT, IRQ_STATUS and irq, and leaves the done toggle at 1 for the next core reset.
+  task automatic drops_done_burst(input int phase);
+    longint tlast;
+    int latency;
+    int packets;
+    logic [31:0] value;
+    packets = packets_received;
+    void'(feed_push(case_item(drops_case_burst, phase)));
+    wait_sequence(order_count + 1, 4000);
+    tlast = tlast_cycle_last;
+    if (edge_phase(tlast) != phase) fail("burst tlast missed its axi_clk phase");
+    wait_irq(1'b1, 2 * BURST_CYCLES);
+    latency = int'(irq_rise_cycle - tlast);
+    if (done_latency[phase] >= 0 && latency != done_latency[phase])
+      fail($sformatf("done event %0d cycles after tlast, earlier %0d", latency, done_latency[phase]));
+    done_latency[phase] = latency;
+    done_expected++;
+    axi_edge_wait(2);
+    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a burst");
+    drops_check_count("after a burst");
+    axil_read(ADDR_RESULT, value);
+    check_result(value);
+    axil_write(ADDR_IRQ_STATUS, 32'h1);
+    wait_irq(1'b0, 100);
+    wait_packets(packets + 1, BURST_CYCLES);
+    ctrl_wait(100);
+  endtask
+
+  // One core reset in a stream of drops. The core's drop count modulo 4 is count_value when the synchronized
+  // reset rises at edge r, and the last drop before it is taken on edge r - 1 (at_edge 0) or on edge r.
+  task automatic drops_core_case(input int span, input int phase, input int at_edge, input int count_value, input int toggle);
+    string what;
+    int count;
+    int count_before;
+    int in_flight;
+    int done_before;
+    longint r;
+    longint last;
+    logic [31:0] first;
+    count = 4 + (((count_value - (drops_expected - drops_core_base)) % 4) + 4) % 4;
+    r = cycle_with_phase(cycle + 40 + 3 * count, phase);
+    last = r - 1 + at_edge;
+    what = $sformatf("core reset over %0d edges at edge %0d (phase %0d), drop at %s, drop count %0d, done toggle %0d", span, r,
+                     phase, at_edge ? "r" : "r - 1", (drops_expected - drops_core_base + count) % 4, toggle);
+    count_before = drops_expected;
+    done_before = done_expected;
+    drops_push(count, 3, last);
+    drops_reset_assert(span, r);
+    fork
+      begin
+        drops_reset_edge(r);
+        if (drops_expected != count_before + count || tlast_cycle_last != last)
+          fail($sformatf("%s: %0d bursts dropped before it, planned %0d ending at edge %0d", what, drops_expected - count_before,
+                         count, last));
+        drops_reset_flush(r);
+      end
+      drops_first_transfer(span, r, what);
+      begin
+        drops_reset_release(span, r);
+        void'(feed_push(case_item(drops_case_burst)));
+        axil_read(ADDR_COUNT, first);
+      end
+    join
+
+    // drops still on their way to COUNT may be missing from the first read, never added
+    in_flight = 0;
+    for (int k = 0; k < count; k++) if (last - 3 * k > axil_issue_cycle - 10) in_flight++;
+    if (first[15:0] !== 16'(done_before) || int'(first[31:16]) > drops_expected || int'(first[31:16]) < drops_expected - in_flight)
+      fail($sformatf("%s: COUNT %08h in the first cycle after it, expected %0d done and %0d to %0d dropped", what, first,
+                     done_before, drops_expected - in_flight, drops_expected));
+
+    // the burst offered in the first cycle is discarded
+    drops_wait_discard(what);
+    ctrl_wait(16);
+    drops_check_count({what, ", burst after it discarded"});
+    drops_check_status(2'b10, what);
+    check_register(ADDR_RESULT, 32'h0, {what, ": RESULT"});
+
+    // counting goes on
+    count_before = drops_expected;
+    last = cycle + 12;
+    drops_push(3, 2, last);
+    drops_landed(count_before, 3, last, what);
+    ctrl_wait(16);
+    drops_check_count({what, ", drops after it"});
+    drops_check_status(2'b10, {what, ", drops after it"});
+    $display("%s: %0d dropped in all", what, drops_expected);
+  endtask
+
+  task automatic test_drops();
+    int spans [4] = '{0, 1, 2, 20};
+    int count_before;
+    int count;
+    int low;
+    int high;
+    int index;
+    int toggle;
+    int delta;
+    int previous;
+    int zeros;
+    int ones;
+    longint first;
+    longint last;
+    longint r;
+    longint start;
+    logic [31:0] value;
+    logic [31:0] first_value;
+    load_case("workload");
+    if (legal_bursts.size() == 0) fail("workload case has no accepted burst");
+    drops_case_burst = legal_bursts[0];
+    watchdog_cycles = run_limit(DROPS_SWEEP_LAST - DROPS_SWEEP_FIRST + 6);
+    reset_both();
+    axil_write(ADDR_IRQ_ENABLE, 32'h1);
+    write_config(cfg_mem[drops_case_burst - 1]);
+
+    // the first tlast after the reset is discarded
+    void'(feed_push(generated_item(1)));
+    drops_wait_discard("reset of both domains");
+    ctrl_wait(16);
+    drops_check_count("after the first reset");
+
+    // one drop in every core cycle
+    count_before = drops_expected;
+    first = cycle + 20;
+    void'(feed_push(generated_item(1, DROPS_SUSTAINED, 0, first)));
+    wait_until_cycle(first + 1200);
+    low = drops_expected - 16;
+    axil_read(ADDR_COUNT, value);
+    high = drops_expected;
+    if (int'(value[31:16]) < low || int'(value[31:16]) > high)
+      fail($sformatf("COUNT.drop_count %0d while %0d to %0d bursts had been dropped, one a cycle", value[31:16], low, high));
+    drops_landed(count_before, DROPS_SUSTAINED, first + DROPS_SUSTAINED - 1, "drops in consecutive cycles");
+    ctrl_wait(16);
+    drops_check_count($sformatf("after %0d drops in consecutive cycles", DROPS_SUSTAINED));
+    drops_check_status(2'b10, "after drops in consecutive cycles");
+    ctrl_wait(100);
+    drops_check_status(2'b00, "with nothing dropped since its clear");
+    drops_check_count("with nothing dropped");
+
+    // drops 1, 2 and 3 cycles apart, the first on either axi_clk phase
+    for (int period = 1; period <= 3; period++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        count_before = drops_expected;
+        count = 5 + 2 * period + phase;
+        first = cycle_with_phase(cycle + 20, phase);
+        last = first + longint'(count - 1) * period;
+        drops_push(count, period, last);
+        drops_landed(count_before, count, last, $sformatf("drops %0d cycles apart", period));
+        ctrl_wait(16);
+        drops_check_count($sformatf("after %0d drops %0d cycles apart from phase %0d", count, period, phase));
+        drops_check_status(2'b10, $sformatf("after drops %0d cycles apart from phase %0d", period, phase));
+      end
+    end
+
+    // core resets of each length on both phases, the last drop one edge before or on the edge of the reset
+    index = 0;
+    for (int length = 0; length < 4; length++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int at_edge = 0; at_edge < 2; at_edge++) begin
+          toggle = 0;
+          if ((spans[length] == 0 && at_edge == 1) || (spans[length] == 2 && at_edge == 0)) begin
+            drops_done_burst(phase);
+            toggle = 1;
+          end
+          drops_core_case(spans[length], phase, at_edge, 1 + index % 3, toggle);
+          index++;
+        end
+      end
+    end
+
+    // core reset pulses around the end of processing of one burst
+    previous = 0;
+    zeros = 0;
+    ones = 0;
+    for (int offset = DROPS_SWEEP_FIRST; offset <= DROPS_SWEEP_LAST; offset++) begin
+      void'(feed_push(case_item(drops_case_burst, 0)));
+      wait_sequence(order_count + 1, 4000);
+      if (edge_phase(tlast_cycle_last) != 0) fail("burst tlast missed its axi_clk phase");
+      r = tlast_cycle_last + done_latency[0] + offset;
+      drops_reset_assert(0, r);
+      fork
+        begin
+          drops_reset_edge(r);
+          drops_reset_flush(r);
+        end
+        drops_first_transfer(0, r, "core reset near the end of processing");
+        begin
+          void'(feed_push(generated_item(1)));
+          axil_read(ADDR_COUNT, value);
+        end
+      join
+      if (value[31:16] !== 16'(drops_expected) || value[15:0] !== 16'(done_expected) && value[15:0] !== 16'(done_expected + 1))
+        fail($sformatf("core reset %0d cycles from the irq of the done event: COUNT %08h in the first cycle after it", offset, value));
+      first_value = value;
+      drops_wait_discard("core reset near the end of processing");
+      ctrl_wait(16);
+      axil_read(ADDR_COUNT, value);
+      delta = int'(value[15:0]) - done_expected;
+      if (value[31:16] !== 16'(drops_expected) || delta < 0 || delta > 1 || value[15:0] < first_value[15:0])
+        fail($sformatf("core reset %0d cycles from the irq of the done event: COUNT %08h after %08h, expected %0d or %0d done and %0d dropped",
+                       offset, value, first_value, done_expected, done_expected + 1, drops_expected));
+      drops_check_status({1'b0, delta == 1}, $sformatf("core reset %0d cycles from the irq of the done event", offset));
+      check_register(ADDR_RESULT, 32'h0, "RESULT after a core reset near the end of processing");
+      if (delta < previous) fail($sformatf("done event counted for an earlier core reset but not for one %0d cycles from its irq", offset));
+      if (offset >= 0 && delta == 0) fail($sformatf("done event lost to a core reset %0d cycles after its irq", offset));
+      $display("core reset at edge %0d, %0d cycles from the irq of the done event (phase %0d): %0d done", r, offset, edge_phase(r), delta);
+      done_expected += delta;
+      previous = delta;
+      if (delta == 0) zeros++;
+      else ones++;
+    end
+    if (zeros == 0 || ones == 0) fail($sformatf("core reset sweep saw %0d resets before and %0d after the end of processing", zeros, ones));
+
+    // AXI resets in a stream of drops. The stream leaves out the cycles from 8 before the release of the reset
+    // until the first reads after it have completed, because the interface does not say whether a drop that
+    // close to the release is counted. The burst started in the first cycle after the release is long enough
+    // to end after those reads.
+    for (int phase = 0; phase < 2; phase++) begin
+      start = cycle_with_phase(cycle + 60, phase);
+      last = start + 24;
+      count_before = drops_expected;
+      drops_push(30, 2, last - 9);
+      wait_until_cycle(start);
+      axi_reset_assert();
+      wait_until_cycle(last);
+      if (drops_expected != count_before + 30 || tlast_cycle_last != last - 9) fail("dropped bursts during the AXI reset missed their cycles");
+      drops_core_base = drops_core_base - drops_expected;
+      axi_reset_release();
+      done_expected = 0;
+      void'(feed_push(generated_item(64)));
+      axil_read(ADDR_COUNT, value);
+      if (value !== 32'h0) fail($sformatf("COUNT %08h in the first cycle after an AXI reset released on phase %0d", value, phase));
+      check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an AXI reset");
+      check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an AXI reset");
+      if (irq !== 1'b0) fail("irq high after an AXI reset");
+      if (drops_expected != 0) fail("burst started in the first cycle after an AXI reset ended before the reads");
+      wait_feed_idle(200);
+      count_before = drops_expected;
+      last = cycle + 20;
+      drops_push(7 + phase, 1, last);
+      drops_landed(count_before, 7 + phase, last, "drops after an AXI reset");
+      ctrl_wait(16);
+      drops_check_count($sformatf("after an AXI reset released on phase %0d", phase));
+      drops_check_status(2'b10, "drops after an AXI reset");
+      axil_write(ADDR_IRQ_ENABLE, 32'h1);
+    end
+
+    // end of the run
+    wait_feed_idle(1000);
+    ctrl_wait(100);
+    if (packet_queue.size() != 0 || result_queue.size() != 0) fail("soft packet or done event still expected at the end");
+    drops_check_count("at the end of the run");
+    check_register(ADDR_STATUS, 32'h0, "STATUS when idle");
+    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
+    if (irq !== 1'b0) fail("irq high with nothing pending");
+    $display("%0d soft packets and %0d results checked, %0d packets cut, %0d core reset sweep points counted the done event, %0d discarded",
+             packets_received, results_checked, packets_cut, ones, discarded_bursts);
+  endtask
+
   // Main
   initial begin : main
     string test_name;
@@ -1736,6 +2107,7 @@
       "config": test_case("config", 0, 1'b0);
       "irq": test_irq();
       "tsc": test_case("tsc", 1, 1'b0);
+      "drops": test_drops();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (mismatches > 0) fail($sformatf("%0d mismatches against the model", mismatches));
