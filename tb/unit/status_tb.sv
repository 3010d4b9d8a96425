// Unit testbench of STATUS on saic_eq, around a burst's tlast and its end of processing
module status_tb #(
  parameter int T = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 6.993;
  localparam int WATCHDOG_CYCLES = 600000;

  localparam int BURST_TRANSFERS = 312;
  localparam int EARLIER_GAP = 8;
  localparam int FIRST_K = -6;
  localparam int LAST_K = 24;
  localparam int MAX_READS = 8192;
  localparam int WINDOW_BEFORE = 256;
  localparam int WINDOW_AFTER = 96;
  localparam int WINDOW_SIZE = WINDOW_BEFORE + WINDOW_AFTER + 1;
  localparam int NEVER = 1 << 30;
  localparam logic [7:0] STATUS_OFFSET = 8'h18;

  // design ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [5:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;

  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = STATUS_OFFSET;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  saic_eq #(.T(T)) dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // Both come from one loop, so that axi_clk rises exactly on the even core
  // edges and every flop of both domains sees one edge in one time step.
  int cycle = 0;

  initial begin : clocks
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      axi_clk = (cycle % 2 == 0);
      core_clk = 1'b1;
      if (cycle > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: still running after %0d core cycles", cycle);
        $finish;
      end
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // stream and register monitors, on the values before each edge
  int          tlast_edge = -1;
  int          stalled_edges = 0;
  int          first_word_edge = -1;
  int          packet_last_edge = -1;
  int          read_edge = -1;
  int          read_count = 0;
  int          read_edges [MAX_READS];
  logic [31:0] read_values [MAX_READS];

  always @(posedge core_clk) begin
    if (s_axis_tvalid && !s_axis_tready) stalled_edges++;
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) tlast_edge = cycle;
    if (m_axis_tvalid && first_word_edge < 0) first_word_edge = cycle;
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) packet_last_edge = cycle;
  end

  // A read is taken at the axi_clk edge at which arvalid meets arready, the
  // second edge that sees arvalid. rdata loads STATUS at that edge, so the
  // read returns the status flop as the core edge before it left it.
  always @(posedge axi_clk) begin
    if (s_axil_rvalid && s_axil_rready && read_count < MAX_READS) begin
      read_edges[read_count] = read_edge;
      read_values[read_count] = s_axil_rdata;
      read_count++;
    end
    if (s_axil_arvalid && s_axil_arready) read_edge = cycle;
  end

  // failures
  int    failed_reads = 0;
  string first_failure = "";

  task automatic setup_fail(input string message);
    $display("BENCH FAIL %s (core edge %0d)", message, cycle);
    $finish;
  endtask

  task automatic read_fail(input string read_name, input logic [31:0] value, input string fault);
    string line;
    line = $sformatf("%s: STATUS 0x%02h%s", read_name, value, fault);
    $display("FAIL read %s", line);
    if (failed_reads == 0) first_failure = line;
    failed_reads++;
  endtask

  function automatic string signed_text(input int value);
    if (value >= NEVER || value <= -NEVER) return "none";
    if (value >= 0) return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  // stimulus, all inputs change a quarter period after a core edge
  task automatic wait_edge(input int target);
    if (target <= cycle) setup_fail($sformatf("core edge %0d asked for after it passed", target));
    while (cycle < target) @(posedge core_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic reset_block();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axil_arvalid = 1'b0;
    wait_edge(cycle + 12);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edge(cycle + 8);
    tlast_edge = -1;
    stalled_edges = 0;
    first_word_edge = -1;
    packet_last_edge = -1;
    read_count = 0;
  endtask

  // One burst on consecutive core edges, its tlast taken at last_edge. The
  // samples are arbitrary, since only the status is checked.
  task automatic send_burst(input int last_edge);
    int first_edge;
    first_edge = last_edge - BURST_TRANSFERS + 1;
    wait_edge(first_edge - 1);
    for (int i = 0; i < BURST_TRANSFERS; i++) begin
      s_axis_tdata = 32'(i) * 32'h9e37_79b1;
      s_axis_tuser = 6'b010_011;
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (i == BURST_TRANSFERS - 1);
      wait_edge(first_edge + i);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (stalled_edges != 0 || tlast_edge != last_edge) begin
      setup_fail($sformatf("burst stalled %0d times, tlast taken at core edge %0d instead of %0d",
                           stalled_edges, tlast_edge, last_edge));
    end
  endtask

  // one STATUS read with arvalid raised two axi_clk edges ahead of the edge
  // that takes it
  task automatic read_status(input int taken_edge, output logic [31:0] value);
    int index;
    if (taken_edge % 2 != 0) setup_fail($sformatf("core edge %0d is no axi_clk edge", taken_edge));
    index = read_count;
    wait_edge(taken_edge - 4);
    s_axil_arvalid = 1'b1;
    wait_edge(taken_edge);
    s_axil_arvalid = 1'b0;
    wait_edge(taken_edge + 2);
    if (read_count != index + 1 || read_edges[index] != taken_edge) begin
      setup_fail($sformatf("STATUS read meant for core edge %0d was taken at %0d", taken_edge, read_edge));
    end
    value = read_values[index];
  endtask

  // after the discarded burst the block must be idle
  task automatic check_idle(input string run_name);
    logic [31:0] value;
    int taken_edge;
    taken_edge = cycle + 6 + (cycle % 2);
    read_status(taken_edge, value);
    if (value != 32'd0) read_fail({"idle before ", run_name}, value, ", block not idle");
  endtask

  // tlast sweep, one read per run
  logic [31:0] sweep_values [2][LAST_K - FIRST_K + 1];

  function automatic string case_name(input bit earlier);
    return earlier ? "other bank processing" : "other bank idle";
  endfunction

  // Phase 0 has the tlast on an axi_clk edge, so its reads fall on even k.
  function automatic string sweep_name(input bit earlier, input int k);
    return $sformatf("k=%s phase %0d %s", signed_text(k), (k % 2 != 0), case_name(earlier));
  endfunction

  task automatic sweep_read(input bit earlier, input int k, output logic [31:0] value);
    int last_edge;

    reset_block();

    // the first burst after the reset is discarded
    send_burst(cycle + BURST_TRANSFERS + 4);
    check_idle(sweep_name(earlier, k));

    last_edge = cycle + 2 * BURST_TRANSFERS + EARLIER_GAP + 16;
    if ((last_edge + k) % 2 != 0) last_edge++;
    fork
      begin
        if (earlier) send_burst(last_edge - BURST_TRANSFERS - EARLIER_GAP);
        send_burst(last_edge);
      end
      read_status(last_edge + k, value);
    join
  endtask

  // Every burst accepted and not released counts once, in receiving up to its
  // tlast and in banks_full from then on. The earlier burst stays in its bank
  // and keeps the equalizer busy for the whole window.
  function automatic string sweep_fault(input bit earlier, input int k, input logic [31:0] value,
                                        input bit left_receiving, input bit was_busy);
    string fault;
    int held;
    int counted;
    fault = "";
    held = earlier ? 2 : 1;
    counted = int'(value[6]) + int'(value[2:1]);
    if (value[31:7] != '0) fault = {fault, ", unlisted bits set"};
    if (counted != held) begin
      fault = {fault, $sformatf(", %0d counted in receiving and banks_full, %0d held", counted, held)};
    end
    if (value[5:3] != 3'd0) fault = {fault, ", soft_regions not 0"};
    if (k <= 0 && !value[6]) fault = {fault, ", out of receiving before its tlast is taken"};
    if (k == LAST_K && value[6]) fault = {fault, ", still receiving at the end of the window"};
    if (left_receiving && value[6]) fault = {fault, ", back in receiving after an earlier k left it"};
    if (earlier && !value[0]) fault = {fault, ", not busy while the earlier burst is processed"};
    if (!earlier && value[0] && value[2:1] == 2'd0) fault = {fault, ", busy with no bank full"};
    if (!earlier && was_busy && !value[0]) fault = {fault, ", busy fell during the window"};
    if (!earlier && k == LAST_K && !value[0]) fault = {fault, ", not busy at the end of the window"};
    return fault;
  endfunction

  task automatic check_sweep(input bit earlier);
    bit left_receiving;
    bit was_busy;
    logic [31:0] value;
    string fault;
    left_receiving = 1'b0;
    was_busy = 1'b0;
    for (int k = FIRST_K; k <= LAST_K; k++) begin
      value = sweep_values[earlier][k - FIRST_K];
      fault = sweep_fault(earlier, k, value, left_receiving, was_busy);
      if (fault != "") read_fail(sweep_name(earlier, k), value, fault);
      left_receiving |= !value[6];
      was_busy |= value[0];
    end
  endtask

  // Reads at every axi_clk edge across the end of processing, with core
  // edges counted from the first soft word offered on m_axis. Three read
  // offsets cover every axi_clk edge, and the two tlast phases put those
  // edges on every core edge of the window.
  bit covered [2][WINDOW_SIZE];
  int word_delay [2];
  int window_reads [2];
  int soft_from [2];
  int soft_until [2];
  int busy_until [2];
  int banks_until [2];
  int last_word [2];

  function automatic string end_name(input bit ready, input bit phase, input int offset, input int distance);
    return $sformatf("%s from the first soft word, m_axis_tready %0d, phase %0d, offset %0d",
                     signed_text(distance), ready, phase, offset);
  endfunction

  // Until the packet's last word is taken the burst is counted in banks_full
  // or soft_regions, in both while it holds its bank and writes its region.
  function automatic string end_fault(input logic [31:0] value, input bit held);
    string fault;
    fault = "";
    if (value[31:7] != '0) fault = {fault, ", unlisted bits set"};
    if (value[6]) fault = {fault, ", receiving with no burst in transfer"};
    if (value[2:1] > 2'd1) fault = {fault, ", more than one bank full"};
    if (value[5:3] > 3'd1) fault = {fault, ", more than one soft region"};
    if (value[0] && value[2:1] == 2'd0) fault = {fault, ", busy with no bank full"};
    if (held && value[2:1] == 2'd0 && value[5:3] == 3'd0) begin
      fault = {fault, ", burst counted in neither banks_full nor soft_regions"};
    end
    return fault;
  endfunction

  task automatic end_run(input bit ready, input bit phase, input int offset);
    int last_edge;
    int read_start;
    int first;
    int last;
    int distance;
    logic [31:0] value;
    string fault;

    reset_block();
    m_axis_tready = ready;
    send_burst(cycle + BURST_TRANSFERS + 4);
    check_idle(end_name(ready, phase, offset, 0));

    last_edge = cycle + BURST_TRANSFERS + 16;
    if (last_edge % 2 != int'(phase)) last_edge++;
    read_start = last_edge + 8 + int'(phase) + 2 * offset;
    send_burst(last_edge);

    // Hold arvalid, so that a read is taken at every third axi_clk edge, and
    // lower it only right after a read is taken, as AXI requires.
    first = read_count;
    wait_edge(read_start);
    s_axil_arvalid = 1'b1;
    forever begin
      wait_edge(cycle + 2);
      if (read_count >= MAX_READS - 1) setup_fail("too many STATUS reads for the record");
      if (first_word_edge >= 0 && cycle >= first_word_edge + WINDOW_AFTER && read_edge == cycle) break;
    end
    s_axil_arvalid = 1'b0;
    wait_edge(cycle + 2);
    last = read_count - 1;
    m_axis_tready = 1'b1;

    if (word_delay[ready] < 0) word_delay[ready] = first_word_edge - last_edge;
    if (first_word_edge - last_edge != word_delay[ready]) begin
      setup_fail($sformatf("first soft word %0d core edges after tlast, %0d in the first run",
                           first_word_edge - last_edge, word_delay[ready]));
    end
    if (ready && packet_last_edge < 0) setup_fail("packet not taken with m_axis_tready 1");
    if (ready) last_word[ready] = packet_last_edge - first_word_edge;

    for (int r = first; r <= last; r++) begin
      value = read_values[r];
      distance = read_edges[r] - first_word_edge;
      fault = end_fault(value, !ready || read_edges[r] <= packet_last_edge);
      if (r == last && value != (ready ? 32'h00 : 32'h08)) fault = {fault, ", not the state after the burst"};
      if (fault != "") read_fail(end_name(ready, phase, offset, distance), value, fault);
      if (distance >= -WINDOW_BEFORE && distance <= WINDOW_AFTER) begin
        covered[ready][distance + WINDOW_BEFORE] = 1'b1;
        window_reads[ready]++;
      end
      if (value[5:3] != 3'd0 && distance < soft_from[ready]) soft_from[ready] = distance;
      if (value[5:3] != 3'd0 && distance > soft_until[ready]) soft_until[ready] = distance;
      if (value[0] && distance > busy_until[ready]) busy_until[ready] = distance;
      if (value[2:1] != 2'd0 && distance > banks_until[ready]) banks_until[ready] = distance;
    end
  endtask

  task automatic check_coverage(input bit ready);
    int holes;
    holes = 0;
    for (int d = -WINDOW_BEFORE; d <= WINDOW_AFTER; d++) begin
      if (!covered[ready][d + WINDOW_BEFORE]) holes++;
    end
    if (holes != 0) setup_fail($sformatf("%0d core edges of the window unread, m_axis_tready %0d", holes, ready));
    if (ready) begin
      $display("end of processing, m_axis_tready 1, core edges from the first soft word: soft_regions from %s to %s, busy until %s, banks_full until %s, last word taken at %s, %0d reads in the window",
               signed_text(soft_from[ready]), signed_text(soft_until[ready]), signed_text(busy_until[ready]),
               signed_text(banks_until[ready]), signed_text(last_word[ready]), window_reads[ready]);
    end else begin
      $display("end of processing, m_axis_tready 0, core edges from the first soft word: soft_regions from %s, busy until %s, banks_full until %s, %0d reads in the window",
               signed_text(soft_from[ready]), signed_text(busy_until[ready]), signed_text(banks_until[ready]),
               window_reads[ready]);
    end
  endtask

  // runs
  initial begin
    int start_cycle;

    // sweep around tlast, both cases
    start_cycle = cycle;
    for (int earlier = 0; earlier < 2; earlier++) begin
      for (int k = FIRST_K; k <= LAST_K; k++) begin
        sweep_read(earlier[0], k, sweep_values[earlier][k - FIRST_K]);
      end
      check_sweep(earlier[0]);
    end
    for (int earlier = 0; earlier < 2; earlier++) begin
      string line;
      line = $sformatf("tlast sweep, %s:", case_name(earlier[0]));
      for (int k = FIRST_K; k <= LAST_K; k++) begin
        line = {line, $sformatf(" %s:%02h", signed_text(k), sweep_values[earlier][k - FIRST_K])};
      end
      $display("%s", line);
    end
    $display("tlast sweep: %0d runs in %0d core cycles", 2 * (LAST_K - FIRST_K + 1), cycle - start_cycle);

    // end of processing, packet drained and packet held
    start_cycle = cycle;
    for (int ready = 1; ready >= 0; ready--) begin
      word_delay[ready] = -1;
      window_reads[ready] = 0;
      soft_from[ready] = NEVER;
      soft_until[ready] = -NEVER;
      busy_until[ready] = -NEVER;
      banks_until[ready] = -NEVER;
      last_word[ready] = NEVER;
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = 0; offset < 3; offset++) begin
          end_run(ready[0], phase[0], offset);
        end
      end
      check_coverage(ready[0]);
    end
    $display("end of processing: 12 runs in %0d core cycles", cycle - start_cycle);

    if (failed_reads == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d reads, first %s", failed_reads, first_failure);
    end
    $finish;
  end

endmodule
