--- a/tb/saic_eq_tb.sv
+++ b/tb/saic_eq_tb.sv
@@ -2083,6 +2083,494 @@
              packets_received, results_checked, packets_cut, ones, discarded_bursts);
   endtask
 
+  // Checks at the ports that count their misses, so that every case of a run still runs and prints its line
+  int port_misses = 0;
+
+  task automatic port_miss(input string message);
+    port_misses++;
+    $error("%s (core cycle %0d)", message, cycle);
+  endtask
+
+  task automatic port_verdict(input string run);
+    if (port_misses > 0) fail($sformatf("%s: %0d port checks missed", run, port_misses));
+  endtask
+
+  // AXI4-Lite requests held across AXI resets
+  // Edges are the core cycle numbers of axi_clk rising edges. E0 is the first edge after axi_rst_n falls, E1 the
+  // next, and Er, at which the synchronized reset is released, the third edge after axi_rst_n rises (interface,
+  // section Resets).
+  localparam int HOLD_RESET_EDGES = 6;
+  localparam int HOLD_WATCH_EDGES = 24;
+  localparam logic [31:0] HOLD_CONFIG = 32'h0001_2387;
+  localparam logic [31:0] HOLD_ENABLE = 32'h0000_0003;
+
+  typedef struct {
+    longint aw;
+    longint w;
+    longint b;
+    longint ar;
+    longint r;
+    int b_count;
+    int r_count;
+    logic [1:0] bresp;
+    logic [1:0] rresp;
+    logic [31:0] rdata;
+  } hold_seen_t;
+
+  function automatic string hold_edge(input longint edge_cycle, input longint e0, input longint er);
+    longint offset;
+    if (edge_cycle < 0) return "none";
+    if (edge_cycle >= er) begin
+      offset = (edge_cycle - er) / 2;
+      return (offset == 0) ? "Er" : $sformatf("Er+%0d", offset);
+    end
+    offset = (edge_cycle - e0) / 2;
+    if (offset == 0) return "E0";
+    if (offset == 1) return "E1";
+    return (offset < 0) ? $sformatf("E0%0d", offset) : $sformatf("E0+%0d", offset);
+  endfunction
+
+  function automatic string hold_response(input longint edge_cycle, input logic [1:0] response, input longint e0, input longint er);
+    if (edge_cycle < 0) return "none";
+    return $sformatf("%s (%s)", hold_edge(edge_cycle, e0, er), (response === 2'b00) ? "OKAY" : $sformatf("resp %b", response));
+  endfunction
+
+  function automatic logic [31:0] hold_data(input int index);
+    return {12'd0, 12'h0A0 + 12'(index), 4'd6, 4'd5};
+  endfunction
+
+  // A master that is not reset with the block. After edge raise it raises AW with W to CONFIG and AR of IRQ_ENABLE,
+  // and keeps each valid up to its handshake. axi_rst_n falls after edge e0 - 2 and rises after edge rise. bready
+  // and rready are 1 after edge ready and 0 before it. Every handshake up to edge last is recorded.
+  task automatic hold_master(input longint raise, input longint e0, input longint rise, input longint ready,
+                             input longint last, input logic [31:0] data, output hold_seen_t seen);
+    bit aw_go;
+    bit w_go;
+    bit b_go;
+    bit ar_go;
+    bit r_go;
+    seen.aw = -1;
+    seen.w = -1;
+    seen.b = -1;
+    seen.ar = -1;
+    seen.r = -1;
+    seen.b_count = 0;
+    seen.r_count = 0;
+    seen.bresp = '0;
+    seen.rresp = '0;
+    seen.rdata = '0;
+    aw_go = 1'b0;
+    w_go = 1'b0;
+    b_go = 1'b0;
+    ar_go = 1'b0;
+    r_go = 1'b0;
+    axil_write_active = 1'b1;
+    axil_read_active = 1'b1;
+    while (axi_edge_cycle < last) begin
+      @(posedge axi_clk);
+      #(control_delay);
+      if (axi_edge_cycle == e0 - 2) axi_reset_assert();
+      if (axi_edge_cycle == rise) axi_reset_release();
+      #(drive_delay - control_delay);
+
+      // handshakes at this edge
+      if (aw_go) begin
+        s_axil_awvalid = 1'b0;
+        seen.aw = axi_edge_cycle;
+      end
+      if (w_go) begin
+        s_axil_wvalid = 1'b0;
+        seen.w = axi_edge_cycle;
+      end
+      if (ar_go) begin
+        s_axil_arvalid = 1'b0;
+        seen.ar = axi_edge_cycle;
+      end
+      if (b_go) begin
+        if (seen.b_count == 0) seen.b = axi_edge_cycle;
+        seen.b_count++;
+      end
+      if (r_go) begin
+        if (seen.r_count == 0) seen.r = axi_edge_cycle;
+        seen.r_count++;
+      end
+
+      if (axi_edge_cycle == raise) begin
+        s_axil_awaddr = ADDR_CONFIG;
+        s_axil_awvalid = 1'b1;
+        s_axil_wdata = data;
+        s_axil_wstrb = 4'hF;
+        s_axil_wvalid = 1'b1;
+        s_axil_araddr = ADDR_IRQ_ENABLE;
+        s_axil_arvalid = 1'b1;
+      end
+      s_axil_bready = (axi_edge_cycle >= raise) && (axi_edge_cycle >= ready);
+      s_axil_rready = s_axil_bready;
+
+      // what the next edge will take
+      axi_sample_point();
+      aw_go = s_axil_awvalid && s_axil_awready === 1'b1;
+      w_go = s_axil_wvalid && s_axil_wready === 1'b1;
+      ar_go = s_axil_arvalid && s_axil_arready === 1'b1;
+      b_go = s_axil_bready && s_axil_bvalid === 1'b1;
+      r_go = s_axil_rready && s_axil_rvalid === 1'b1;
+      if (b_go && seen.b_count == 0) seen.bresp = s_axil_bresp;
+      if (r_go && seen.r_count == 0) begin
+        seen.rresp = s_axil_rresp;
+        seen.rdata = s_axil_rdata;
+      end
+    end
+    axil_drop_valids();
+  endtask
+
+  // One case. The request is raised offset edges after E0, or after Er with nothing held across the reset when
+  // after_release is set. bready and rready are 1 from the raise on when ready_at_e1 is set, and otherwise 0 at E1
+  // and 1 only from Er+4 on.
+  task automatic hold_case(input int offset, input bit after_release, input bit ready_at_e1, input logic [31:0] data);
+    hold_seen_t seen;
+    longint e0;
+    longint e1;
+    longint er;
+    longint rise;
+    longint raise;
+    longint ready;
+    longint last;
+    longint write_taken;
+    longint taken [3];
+    string channel [3];
+    string name;
+    logic [31:0] config_value;
+    logic [31:0] enable_value;
+    logic [31:0] config_expected;
+    bit config_known_after;
+
+    // both registers away from their reset values, so that a read shows which side of the reset served it
+    axil_write(ADDR_CONFIG, HOLD_CONFIG);
+    axil_write(ADDR_IRQ_ENABLE, HOLD_ENABLE);
+
+    axil_lock();
+    @(posedge axi_clk);
+    e0 = axi_edge_cycle + 8;
+    e1 = e0 + 2;
+    rise = e0 + 2 * HOLD_RESET_EDGES;
+    er = rise + 6;
+    raise = (after_release ? er : e0) + 2 * offset;
+    ready = ready_at_e1 ? raise : er + 6;
+    last = er + 2 * HOLD_WATCH_EDGES;
+    hold_master(raise, e0, rise, ready, last, data, seen);
+    axil_unlock();
+    if (after_release) name = "request raised at Er, none held across the reset";
+    else name = $sformatf("request raised at %s, bready and rready %0d at E1", hold_edge(raise, e0, er), ready_at_e1);
+
+    // nothing taken from E1 to the first edge after the release
+    taken[0] = seen.aw;
+    taken[1] = seen.w;
+    taken[2] = seen.ar;
+    channel[0] = "AW";
+    channel[1] = "W";
+    channel[2] = "AR";
+    for (int k = 0; k < 3; k++) begin
+      if (taken[k] >= e1 && taken[k] <= er)
+        port_miss($sformatf("axil_reset_hold, %s: %s taken at %s, while the synchronized AXI reset is asserted", name, channel[k],
+                            hold_edge(taken[k], e0, er)));
+      if (taken[k] == er + 2)
+        port_miss($sformatf("axil_reset_hold, %s: %s taken at Er+1, the first edge after the release of the synchronized AXI reset",
+                            name, channel[k]));
+    end
+
+    // a request raised before E0 on an idle port is taken two edges later, at or before E0
+    if (!after_release && offset < -1 && (seen.aw != raise + 4 || seen.w != raise + 4 || seen.ar != raise + 4))
+      port_miss($sformatf("axil_reset_hold, %s: AW at %s, W at %s and AR at %s, expected all at %s, so the in-flight case was not reached",
+                          name, hold_edge(seen.aw, e0, er), hold_edge(seen.w, e0, er), hold_edge(seen.ar, e0, er),
+                          hold_edge(raise + 4, e0, er)));
+
+    // the write
+    write_taken = (seen.aw < 0 || seen.w < 0) ? -1 : ((seen.aw > seen.w) ? seen.aw : seen.w);
+    config_known_after = 1'b0;
+    config_expected = '0;
+    if (write_taken < 0) begin
+      port_miss($sformatf("axil_reset_hold, %s: write not taken by %s (AW at %s, W at %s)", name, hold_edge(last, e0, er),
+                          hold_edge(seen.aw, e0, er), hold_edge(seen.w, e0, er)));
+    end else if (write_taken <= e0) begin
+      // in flight: it lands, is reset at E1 and is answered at E1 only if bready is 1 there
+      if (ready_at_e1 && seen.b != e1)
+        port_miss($sformatf("axil_reset_hold, %s: write taken at %s answered at %s, expected at E1", name,
+                            hold_edge(write_taken, e0, er), hold_edge(seen.b, e0, er)));
+      if (!ready_at_e1 && seen.b >= 0)
+        port_miss($sformatf("axil_reset_hold, %s: write taken at %s and lost at E1 answered at %s", name,
+                            hold_edge(write_taken, e0, er), hold_edge(seen.b, e0, er)));
+      config_known_after = 1'b1;
+      config_expected = CONFIG_RESET;
+    end else if (write_taken >= er + 4) begin
+      if (write_taken != er + 4)
+        port_miss($sformatf("axil_reset_hold, %s: write taken at %s, expected at Er+2", name, hold_edge(write_taken, e0, er)));
+      if (seen.b < 0)
+        port_miss($sformatf("axil_reset_hold, %s: write taken at %s not answered by %s", name, hold_edge(write_taken, e0, er),
+                            hold_edge(last, e0, er)));
+      config_known_after = 1'b1;
+      config_expected = clamp_config(data);
+    end else if (seen.b < 0) begin
+      port_miss($sformatf("axil_reset_hold, %s: write taken at %s never answered (no B by %s)", name,
+                          hold_edge(write_taken, e0, er), hold_edge(last, e0, er)));
+    end
+    if (seen.b >= 0 && (write_taken < 0 || seen.b <= write_taken))
+      port_miss($sformatf("axil_reset_hold, %s: B at %s before the write was taken", name, hold_edge(seen.b, e0, er)));
+    if (seen.b >= 0 && seen.bresp !== 2'b00)
+      port_miss($sformatf("axil_reset_hold, %s: bresp %b", name, seen.bresp));
+    if (seen.b_count > 1) port_miss($sformatf("axil_reset_hold, %s: %0d B responses for one write", name, seen.b_count));
+
+    // the read
+    if (seen.ar < 0) begin
+      port_miss($sformatf("axil_reset_hold, %s: read not taken by %s", name, hold_edge(last, e0, er)));
+    end else if (seen.ar <= e0) begin
+      if (ready_at_e1 && seen.r != e1)
+        port_miss($sformatf("axil_reset_hold, %s: read taken at %s answered at %s, expected at E1", name,
+                            hold_edge(seen.ar, e0, er), hold_edge(seen.r, e0, er)));
+      if (!ready_at_e1 && seen.r >= 0)
+        port_miss($sformatf("axil_reset_hold, %s: read taken at %s and lost at E1 answered at %s", name,
+                            hold_edge(seen.ar, e0, er), hold_edge(seen.r, e0, er)));
+      if (seen.r >= 0 && seen.rdata !== HOLD_ENABLE)
+        port_miss($sformatf("axil_reset_hold, %s: read of IRQ_ENABLE taken at %s returned %08h, the value before the reset is %08h",
+                            name, hold_edge(seen.ar, e0, er), seen.rdata, HOLD_ENABLE));
+    end else if (seen.ar >= er + 4) begin
+      if (seen.ar != er + 4)
+        port_miss($sformatf("axil_reset_hold, %s: read taken at %s, expected at Er+2", name, hold_edge(seen.ar, e0, er)));
+      if (seen.r < 0)
+        port_miss($sformatf("axil_reset_hold, %s: read taken at %s not answered by %s", name, hold_edge(seen.ar, e0, er),
+                            hold_edge(last, e0, er)));
+      else if (seen.rdata !== 32'h0)
+        port_miss($sformatf("axil_reset_hold, %s: read of IRQ_ENABLE taken at %s returned %08h, not its reset value 0", name,
+                            hold_edge(seen.ar, e0, er), seen.rdata));
+    end else if (seen.r < 0) begin
+      port_miss($sformatf("axil_reset_hold, %s: read taken at %s never answered (no R by %s)", name,
+                          hold_edge(seen.ar, e0, er), hold_edge(last, e0, er)));
+    end
+    if (seen.r >= 0 && (seen.ar < 0 || seen.r <= seen.ar))
+      port_miss($sformatf("axil_reset_hold, %s: R at %s before the read was taken", name, hold_edge(seen.r, e0, er)));
+    if (seen.r >= 0 && seen.rresp !== 2'b00)
+      port_miss($sformatf("axil_reset_hold, %s: rresp %b", name, seen.rresp));
+    if (seen.r_count > 1) port_miss($sformatf("axil_reset_hold, %s: %0d R responses for one read", name, seen.r_count));
+
+    // registers after the case
+    axil_read(ADDR_CONFIG, config_value);
+    axil_read(ADDR_IRQ_ENABLE, enable_value);
+    if (config_known_after && config_value !== config_expected)
+      port_miss($sformatf("axil_reset_hold, %s: CONFIG reads %08h after the write taken at %s, expected %08h", name, config_value,
+                          hold_edge(write_taken, e0, er), config_expected));
+    if (enable_value !== 32'h0)
+      port_miss($sformatf("axil_reset_hold, %s: IRQ_ENABLE reads %08h after the reset, expected 0", name, enable_value));
+
+    $display("axil_reset_hold, %s: AW %s, W %s, B %s, AR %s, R %s, then CONFIG %08h (E0 at core edge %0d, Er at %0d)", name,
+             hold_edge(seen.aw, e0, er), hold_edge(seen.w, e0, er), hold_response(seen.b, seen.bresp, e0, er),
+             hold_edge(seen.ar, e0, er), hold_response(seen.r, seen.rresp, e0, er), config_value, e0, er);
+  endtask
+
+  task automatic test_axil_reset_hold();
+    int index;
+    watchdog_cycles = 40000;
+    reset_both();
+    index = 0;
+    for (int ready_at_e1 = 1; ready_at_e1 >= 0; ready_at_e1--) begin
+      for (int offset = -2; offset <= 1; offset++) begin
+        hold_case(offset, 1'b0, ready_at_e1 == 1, hold_data(index));
+        index++;
+      end
+    end
+    hold_case(0, 1'b1, 1'b1, hold_data(index));
+    finish_run(1000);
+    port_verdict("axil_reset_hold");
+  endtask
+
+  // Clears of IRQ_STATUS.drop against irq
+  localparam int CLEAR_WATCH_EDGES = 12;
+  localparam int CLEAR_LOW_EDGES = 4;
+
+  function automatic string clear_edge(input longint edge_cycle, input longint write_taken);
+    longint offset;
+    if (edge_cycle < 0) return "none";
+    offset = (edge_cycle - write_taken) / 2;
+    if (offset == 0) return "W";
+    return (offset < 0) ? $sformatf("W%0d", offset) : $sformatf("W+%0d", offset);
+  endfunction
+
+  // Writes 1 to IRQ_STATUS.drop from a master that raises AW and W after edge raise and holds bready at 0 until
+  // low_edges edges after the write is taken. irq is traced from edge raise on: fall is the first edge after which
+  // it is 0, and rise the first edge after that after which it is 1.
+  task automatic clear_drop(input longint raise, input int low_edges, output longint taken, output longint response,
+                            output longint fall, output longint rise);
+    bit aw_go;
+    bit w_go;
+    bit b_go;
+    longint aw_edge;
+    longint w_edge;
+    taken = -1;
+    response = -1;
+    fall = -1;
+    rise = -1;
+    aw_edge = -1;
+    w_edge = -1;
+    axil_lock();
+    if (cycle >= raise || edge_phase(raise) != 0) fail("irq_clear: clear planned too late or off an axi_clk edge");
+    wait_until_cycle(raise);
+    #(drive_delay - control_delay);
+    s_axil_awaddr = ADDR_IRQ_STATUS;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = 32'h2;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    axil_write_active = 1'b1;
+    for (int k = 0; k < 4 * CLEAR_WATCH_EDGES; k++) begin
+      axi_sample_point();
+      if (irq !== 1'b1 && fall < 0) fall = axi_edge_cycle;
+      if (irq === 1'b1 && fall >= 0 && rise < 0) rise = axi_edge_cycle;
+      if (response >= 0 && axi_edge_cycle >= taken + 2 * CLEAR_WATCH_EDGES) break;
+      aw_go = s_axil_awvalid && s_axil_awready === 1'b1;
+      w_go = s_axil_wvalid && s_axil_wready === 1'b1;
+      b_go = s_axil_bready && s_axil_bvalid === 1'b1;
+      if (b_go && s_axil_bresp !== 2'b00) port_miss($sformatf("irq_clear: bresp %b", s_axil_bresp));
+      @(posedge axi_clk);
+      #(drive_delay);
+      if (aw_go) begin
+        s_axil_awvalid = 1'b0;
+        aw_edge = axi_edge_cycle;
+      end
+      if (w_go) begin
+        s_axil_wvalid = 1'b0;
+        w_edge = axi_edge_cycle;
+      end
+      if (taken < 0 && aw_edge >= 0 && w_edge >= 0) taken = (aw_edge > w_edge) ? aw_edge : w_edge;
+      if (b_go) begin
+        response = axi_edge_cycle;
+        s_axil_bready = 1'b0;
+      end else if (taken >= 0 && response < 0 && axi_edge_cycle >= taken + 2 * low_edges) begin
+        s_axil_bready = 1'b1;
+      end
+    end
+    if (taken < 0) port_miss($sformatf("irq_clear: clearing write not taken within %0d axi_clk cycles", 4 * CLEAR_WATCH_EDGES));
+    else if (response < 0) port_miss($sformatf("irq_clear: clearing write taken at edge %0d got no B response", taken));
+    axil_drop_valids();
+    axil_unlock();
+  endtask
+
+  task automatic test_irq_clear();
+    int set_latency [2];
+    int latency;
+    int phase;
+    int zero_distance [2];
+    int early;
+    int late;
+    longint dropped;
+    longint raise;
+    longint target;
+    longint taken;
+    longint response;
+    longint fall;
+    longint rise;
+    longint arrival;
+    longint distance;
+    string event_name;
+    logic [31:0] status;
+    watchdog_cycles = 40000;
+    reset_both();
+    axil_write(ADDR_IRQ_ENABLE, 32'h2);
+
+    // the first tlast after the reset ends a discarded burst
+    void'(feed_push(generated_item(1)));
+    wait_feed_idle(200);
+    ctrl_wait(20);
+
+    // bready held low after the clear: irq falls one edge after the write is taken, long before B
+    foreach (set_latency[p]) set_latency[p] = -1;
+    for (int pass = 0; pass < 2; pass++) begin
+      send_drop(0, dropped);
+      wait_irq(1'b1, 200);
+      axi_edge_wait(2);
+      clear_drop(cycle_with_phase(cycle + 4, 0), 3 + 5 * pass, taken, response, fall, rise);
+      if (taken >= 0 && fall != taken + 2)
+        port_miss($sformatf("irq_clear, bready 0 for %0d edges: irq fell after %s, expected W+1 for the clear taken at W",
+                            3 + 5 * pass, clear_edge(fall, taken)));
+      if (rise >= 0) port_miss($sformatf("irq_clear, bready 0 for %0d edges: irq rose again after %s with no event", 3 + 5 * pass,
+                                         clear_edge(rise, taken)));
+      axil_read(ADDR_IRQ_STATUS, status);
+      if (status !== 32'h0) port_miss($sformatf("irq_clear: IRQ_STATUS %08h after the clear", status));
+      $display("irq_clear, bready 0 for %0d edges after the clear: clear taken at core edge %0d (W), irq fell after %s, B at %s",
+               3 + 5 * pass, taken, clear_edge(fall, taken), clear_edge(response, taken));
+    end
+
+    // latency of a drop event to irq, tlast on and between axi_clk edges
+    for (int pass = 0; pass < 4; pass++) begin
+      phase = pass % 2;
+      send_drop(cycle_with_phase(cycle + 20, phase), dropped);
+      if (edge_phase(dropped) != phase) fail("irq_clear: dropped burst missed its axi_clk phase");
+      wait_irq(1'b1, 200);
+      latency = int'(irq_rise_cycle - dropped);
+      if (set_latency[phase] >= 0 && latency != set_latency[phase])
+        port_miss($sformatf("irq_clear: drop event reached irq %0d cycles after its tlast, earlier %0d", latency, set_latency[phase]));
+      set_latency[phase] = latency;
+      axil_write(ADDR_IRQ_STATUS, 32'h2);
+      wait_irq(1'b0, 100);
+    end
+
+    // Drop events around the clearing edge W. The edge at which an event reaches IRQ_STATUS shows at no port, so
+    // it is placed from the measured latency to irq: an event whose irq rise alone would come after the same edge as
+    // the irq fall of the clear alone is taken to arrive at W. IRQ_STATUS confirms the placement, since that event
+    // must be the earliest that the bit keeps (an event wins over a clear in its own cycle and loses to a later one).
+    zero_distance[0] = 0;
+    zero_distance[1] = 0;
+    early = 0;
+    late = 0;
+    for (int step = -2; step <= 2; step++) begin
+      for (int p = 0; p < 2; p++) begin
+        send_drop(0, dropped);
+        wait_irq(1'b1, 200);
+        axi_edge_wait(2);
+        raise = cycle_with_phase(cycle + 40, 0);
+        target = raise + 6 + 2 * step - set_latency[p];
+        if (edge_phase(target) != p) fail("irq_clear: latency and phase disagree");
+        fork
+          clear_drop(raise, CLEAR_LOW_EDGES, taken, response, fall, rise);
+          send_drop(target, dropped);
+        join
+        if (dropped != target) fail("irq_clear: dropped burst missed its cycle");
+        if (taken < 0) continue;
+        arrival = dropped + set_latency[p];
+        distance = arrival - (taken + 2);
+        event_name = clear_edge(taken + distance, taken);
+        axi_edge_wait(4);
+        axil_read(ADDR_IRQ_STATUS, status);
+        if (status[1] !== (distance >= 0))
+          port_miss($sformatf("irq_clear, event at %s: IRQ_STATUS %08h after the clear taken at W", event_name, status));
+        if (distance == 0) begin
+          zero_distance[p]++;
+          if (fall >= 0)
+            port_miss($sformatf("irq_clear, event at the clearing edge W: irq fell after %s, expected it to stay 1", clear_edge(fall, taken)));
+        end else begin
+          if (fall != taken + 2)
+            port_miss($sformatf("irq_clear, event at %s: irq fell after %s, expected W+1", event_name, clear_edge(fall, taken)));
+          if (distance > 0 && rise != arrival)
+            port_miss($sformatf("irq_clear, event at %s: irq rose again after %s, expected %s", event_name, clear_edge(rise, taken),
+                                clear_edge(arrival, taken)));
+          if (distance < 0 && rise >= 0)
+            port_miss($sformatf("irq_clear, event at %s: irq rose again after %s", event_name, clear_edge(rise, taken)));
+        end
+        if (distance < 0) early++;
+        if (distance > 0) late++;
+        $display("irq_clear, event at %s (drop taken at core edge %0d, phase %0d), clear taken at core edge %0d (W): irq fell after %s, rose after %s, B at %s, IRQ_STATUS %08h",
+                 event_name, dropped, p, taken, clear_edge(fall, taken), clear_edge(rise, taken), clear_edge(response, taken), status);
+        if (status[1]) begin
+          axil_write(ADDR_IRQ_STATUS, 32'h2);
+          wait_irq(1'b0, 100);
+        end
+      end
+    end
+    if (zero_distance[0] == 0 || zero_distance[1] == 0 || early == 0 || late == 0)
+      port_miss($sformatf("irq_clear: events %0d and %0d times at the clearing edge (phases 0 and 1), %0d before and %0d after it",
+                          zero_distance[0], zero_distance[1], early, late));
+    finish_run(1000);
+    port_verdict("irq_clear");
+  endtask
+
   // Main
   initial begin : main
     string test_name;
@@ -2108,6 +2596,13 @@
       "irq": test_irq();
       "tsc": test_case("tsc", 1, 1'b0);
       "drops": test_drops();
+      "axil_reset_hold": test_axil_reset_hold();
+      "irq_clear": test_irq_clear();
+      // Both, as one run of the sign-off's list, which takes at most 12
+      "axil_port": begin
+        test_axil_reset_hold();
+        test_irq_clear();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (mismatches > 0) fail($sformatf("%0d mismatches against the model", mismatches));
