// Unit testbench for soft_out: random packets, stalls, a full store and resets

module soft_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [31:0] wr_data = '0;
  logic        wr_last = 1'b0;
  logic  [2:0] wr_slot = '0;
  logic        region_free;
  logic [31:0] m_axis_tdata;
  logic  [2:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        sr_req;
  logic        sr_we;
  logic  [7:0] sr_addr;
  logic [31:0] sr_wdata;
  logic [31:0] sr_rdata;
  logic  [2:0] regions_used;

  soft_out dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // soft store, the macro output holds between reads as in the wrapper
  logic [31:0] store [256];
  logic [31:0] macro_out = '0;

  always @(posedge clk) begin
    if (sr_req && sr_we) begin
      store[sr_addr] <= sr_wdata;
    end
    if (sr_req && !sr_we) begin
      macro_out <= store[sr_addr];
    end
    sr_rdata <= macro_out;
  end

  // expected words, {last, slot, data}
  logic [35:0] expected [$];

  // Reference counts, taken from the handshakes at each rising edge
  int started = 0;
  int written = 0;
  int sent = 0;
  int sent_total = 0;
  int words_in_packet = 0;
  int writes_in_packet = 0;
  int gaps_in_packet = 0;
  int word_index = 0;
  logic [2:0] recent_writes = '0;
  logic [35:0] head;
  logic offered = 1'b0;
  logic [35:0] offered_word = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started = 0;
      written = 0;
      sent = 0;
      words_in_packet = 0;
      writes_in_packet = 0;
      gaps_in_packet = 0;
      word_index = 0;
      recent_writes = '0;
      offered = 1'b0;
    end else begin
      // outputs against the counts before this edge
      if (regions_used !== 3'(started - sent)) begin
        fail($sformatf("regions_used %0d, expected %0d", regions_used, started - sent));
      end
      if (region_free !== (started - sent != 4)) begin
        fail($sformatf("region_free %0d with %0d regions in use", region_free, started - sent));
      end
      if (wr_ready !== (written - sent != 4)) begin
        fail($sformatf("wr_ready %0d with %0d regions closed", wr_ready, written - sent));
      end
      if (sr_req && sr_we && (sr_addr[5:0] > 6'd28)) begin
        fail($sformatf("write to word %0d of a region", sr_addr[5:0]));
      end

      // stream rules
      if (offered && !m_axis_tvalid) begin
        fail("m_axis_tvalid dropped before the word was taken");
      end
      if (offered && m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== offered_word) begin
        fail("m_axis word changed while waiting");
      end
      offered = m_axis_tvalid && !m_axis_tready;
      offered_word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // Within a packet, a cycle without a word while tready is 1 must be
      // paid for by a write to the store. A write up to three cycles before
      // the first word still reaches the packet through the read latency.
      if (sr_req && sr_we) begin
        writes_in_packet++;
      end
      recent_writes = {recent_writes[1:0], sr_req && sr_we};
      if (words_in_packet > 0 && m_axis_tready && !m_axis_tvalid) begin
        gaps_in_packet++;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("word sent with nothing expected");
        end else begin
          head = expected.pop_front();
          if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== head) begin
            fail($sformatf("sent %09x, expected %09x", {m_axis_tlast, m_axis_tuser, m_axis_tdata}, head));
          end
        end
        if (words_in_packet == 0) begin
          writes_in_packet = $countones(recent_writes);
          gaps_in_packet = 0;
        end
        words_in_packet++;
        if (m_axis_tlast) begin
          if (gaps_in_packet > writes_in_packet) begin
            fail($sformatf("%0d idle cycles inside a packet, %0d writes", gaps_in_packet, writes_in_packet));
          end
          sent++;
          sent_total++;
          words_in_packet = 0;
        end
      end

      // a packet counts as started at its first accepted word
      if (wr_valid && wr_ready) begin
        if (word_index == 0) begin
          started++;
        end
        if (wr_last) begin
          written++;
        end
        word_index = (word_index == 28) ? 0 : word_index + 1;
      end
    end
  end

  // one packet of 29 words
  task automatic write_packet(input int gap_percent, input logic wait_free);
    logic [2:0] slot;
    slot = 3'($urandom);
    if (wait_free) begin
      @(negedge clk);
      while (!region_free) begin
        @(negedge clk);
      end
    end
    for (int w = 0; w < 29; w++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        wr_valid = 1'b0;
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_data = $urandom;
      wr_last = (w == 28);
      wr_slot = slot;
      expected.push_back({wr_last, slot, wr_data});
      @(posedge clk);
      while (!wr_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    wr_valid = 1'b0;
    wr_last = 1'b0;
  endtask

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL soft_out: timeout");
    $finish;
  end

  // reader side
  int ready_percent = 100;

  always @(negedge clk) begin
    m_axis_tready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
  end

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || m_axis_tvalid) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never sent", expected.size()));
    end
  endtask

  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (m_axis_tvalid) begin
      fail("m_axis_tvalid still 1 one edge into reset");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int first_sent;
    int burst_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // back-to-back packets, stream always ready
    ready_percent = 100;
    for (int p = 0; p < 6; p++) begin
      write_packet(0, 1'b0);
    end
    wait_drained();
    $display("back-to-back packets: %0d sent", sent);

    // full store: four packets while the stream is held, then a burst out
    ready_percent = 0;
    for (int p = 0; p < 4; p++) begin
      write_packet(30, 1'b1);
    end
    repeat (10) @(negedge clk);
    if (regions_used !== 3'd4 || region_free || wr_ready) begin
      fail($sformatf("full store: regions_used %0d, region_free %0d, wr_ready %0d",
                     regions_used, region_free, wr_ready));
    end
    if (sr_req) begin
      fail("store still busy with a full output buffer");
    end
    // A fifth packet waits for a region.
    fork
      write_packet(0, 1'b0);
    join_none
    repeat (20) @(negedge clk);
    first_sent = sent;
    burst_cycles = 0;
    ready_percent = 100;
    while (sent < first_sent + 4) begin
      @(negedge clk);
      burst_cycles++;
    end
    $display("four full regions drained in %0d cycles", burst_cycles);
    wait fork;
    wait_drained();

    // random stalls on both sides
    for (int round = 0; round < 6; round++) begin
      ready_percent = 10 + 15 * round;
      fork
        begin
          for (int p = 0; p < 8; p++) begin
            write_packet(round * 12, round[0]);
          end
        end
      join
      wait_drained();
    end
    $display("random stalls: %0d packets sent in all", sent);

    // reset in mid-packet, then a clean packet
    ready_percent = 50;
    fork
      write_packet(0, 1'b0);
    join_none
    repeat (40) @(negedge clk);
    disable fork;
    wr_valid = 1'b0;
    wr_last = 1'b0;
    reset_pulse();
    expected.delete();
    @(negedge clk);
    if (m_axis_tvalid || regions_used != 3'd0 || !wr_ready || !region_free) begin
      fail("state left after reset");
    end
    ready_percent = 100;
    write_packet(0, 1'b0);
    wait_drained();

    if (errors == 0) begin
      $display("PASS soft_out: %0d packets", sent_total);
    end else begin
      $display("FAIL soft_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
