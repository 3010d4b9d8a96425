// Unit testbench for viterbi against the reference model

module viterbi_tb;

  localparam int RECORD     = 1 + 3 + 145 + 145 + 1 + 29;
  localparam int MAX_CASES  = 200;
  localparam int Y_BASE     = 4;
  localparam int SV_BASE    = Y_BASE + 145;
  localparam int DEC_BASE   = SV_BASE + 145;
  localparam int SOFT_BASE  = DEC_BASE + 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic   [1:0] mode = '0;
  logic   [3:0] shift = 4'd4;
  logic  [47:0] g = '0;
  logic         y_valid = 1'b0;
  logic         y_ready;
  logic  [15:0] y_data = '0;
  logic         sv_req;
  logic         sv_we;
  logic   [7:0] sv_addr;
  logic   [7:0] sv_wdata;
  logic   [7:0] sv_rdata;
  logic [147:0] decisions;
  logic         soft_valid;
  logic         soft_ready = 1'b0;
  logic  [31:0] soft_data;
  logic         soft_last;
  logic         done;

  viterbi dut (.*);

  always #5 clk = ~clk;

  // vectors
  logic [147:0] vectors [RECORD * MAX_CASES];
  logic  [31:0] case_count [1];
  int           errors = 0;
  int           base = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // survivor store, two cycles from read to data as in the wrapper
  logic [7:0] survivor_store [256];
  logic [7:0] macro_out = '0;
  int         survivor_writes = 0;
  int         survivor_reads = 0;
  logic       checking_writes = 1'b0;

  always @(posedge clk) begin
    if (sv_req && sv_we) begin
      survivor_store[sv_addr] <= sv_wdata;
    end
    if (sv_req && !sv_we) begin
      macro_out <= survivor_store[sv_addr];
    end
    sv_rdata <= macro_out;
  end

  always @(negedge clk) begin
    if (rst_n && sv_req && checking_writes) begin
      if (sv_we) begin
        survivor_writes++;
        if (sv_addr < 8'd3 || sv_addr > 8'd147) begin
          fail($sformatf("survivor write to address %0d", sv_addr));
        end else if (sv_wdata !== vectors[base + SV_BASE + int'(sv_addr) - 3][7:0]) begin
          fail($sformatf("survivor word %0d: got %02x, expected %02x", sv_addr, sv_wdata,
                 vectors[base + SV_BASE + int'(sv_addr) - 3][7:0]));
        end
      end else begin
        survivor_reads++;
        if (survivor_writes != 145) begin
          fail("traceback read before the last survivor write");
        end
      end
    end
  end

  // the soft word on offer must hold until it is taken
  logic        offered = 1'b0;
  logic [32:0] offered_word = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (offered && !soft_valid) begin
        fail("soft_valid dropped before the word was taken");
      end
      if (offered && soft_valid && {soft_last, soft_data} !== offered_word) begin
        fail("soft word changed while waiting");
      end
      offered <= soft_valid && !soft_ready;
      offered_word <= {soft_last, soft_data};
    end
  end

  // cycle count from start to done
  int cycles = 0;
  logic counting = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      cycles <= cycles + 1;
    end
  end

  task automatic start_pass(input int mode_value);
    @(negedge clk);
    mode = 2'(mode_value);
    shift = vectors[base][3:0];
    g = {vectors[base + 3][15:0], vectors[base + 2][15:0], vectors[base + 1][15:0]};
    start = 1'b1;
    cycles = 0;
    counting = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic drive_y(input int stall_percent);
    int n;
    n = 0;
    while (n < 145) begin
      if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        y_valid = 1'b0;
        y_data = 16'($urandom);
        @(negedge clk);
      end else begin
        y_valid = 1'b1;
        y_data = vectors[base + Y_BASE + n][15:0];
        // the transfer happens at the next rising edge
        while (!y_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        n++;
      end
    end
    y_valid = 1'b0;
  endtask

  task automatic take_soft(input int stall_percent);
    int words;
    words = 0;
    while (words < 29) begin
      soft_ready = (stall_percent == 0) || ($urandom_range(99) >= stall_percent);
      if (soft_valid && soft_ready) begin
        if (soft_data !== vectors[base + SOFT_BASE + words][31:0]) begin
          fail($sformatf("soft word %0d: got %08x, expected %08x", words, soft_data,
                 vectors[base + SOFT_BASE + words][31:0]));
        end
        if (soft_last !== (words == 28)) begin
          fail($sformatf("soft_last %0d on word %0d", soft_last, words));
        end
        words++;
      end
      @(negedge clk);
    end
    soft_ready = 1'b0;
  endtask

  task automatic wait_done(input string what);
    int timeout;
    timeout = 0;
    while (!done && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (!done) begin
      fail($sformatf("%s: no done", what));
    end
    counting = 1'b0;
    @(negedge clk);
    if (done) begin
      fail($sformatf("%s: done longer than one cycle", what));
    end
  endtask

  initial begin
    int seed;
    int cases;
    int stall_y;
    int stall_soft;
    int forward_cycles;
    int soft_cycles;
    string vector_file;
    string count_file;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "viterbi.hex";
    end
    if (!$value$plusargs("count=%s", count_file)) begin
      count_file = "viterbi_count.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(count_file, case_count);
    $readmemh(vector_file, vectors);
    cases = int'(case_count[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d", cases);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      int case_errors;
      case_errors = errors;
      base = c * RECORD;
      // the first cases run without stalls, for the cycle counts
      stall_y = (c < 2) ? 0 : (c % 3) * 25;
      stall_soft = (c < 2) ? 0 : ((c % 5) == 4) ? 95 : ((c + 1) % 4) * 20;

      // forward pass and traceback
      for (int a = 0; a < 256; a++) begin
        survivor_store[a] = 8'($urandom);
      end
      survivor_writes = 0;
      survivor_reads = 0;
      checking_writes = 1'b1;
      start_pass(0);
      drive_y(stall_y);
      wait_done("mode 0");
      forward_cycles = cycles;
      checking_writes = 1'b0;
      if (survivor_writes != 145 || survivor_reads != 142) begin
        fail($sformatf("survivor store: %0d writes, %0d reads", survivor_writes, survivor_reads));
      end
      if (decisions !== vectors[base + DEC_BASE]) begin
        fail($sformatf("decisions: got %037x, expected %037x", decisions, vectors[base + DEC_BASE]));
      end

      // reliabilities
      start_pass(1);
      fork
        drive_y(stall_y);
        take_soft(stall_soft);
      join
      wait_done("mode 1");
      soft_cycles = cycles;
      if (soft_valid) begin
        fail("soft_valid after the last word");
      end

      $display("case %0d: shift %0d, stalls %0d%% / %0d%%, mode 0 %0d cycles, mode 1 %0d cycles, %s",
               c, shift, stall_y, stall_soft, forward_cycles, soft_cycles,
               (errors == case_errors) ? "ok" : "FAILED");
      if (c == 0) begin
        $display("FIGURE viterbi_mode0_cycles %0d", forward_cycles);
        $display("FIGURE viterbi_mode1_cycles %0d", soft_cycles);
      end
    end

    if (errors == 0) begin
      $display("PASS viterbi: %0d cases", cases);
    end else begin
      $display("FAIL viterbi: %0d errors", errors);
    end
    $finish;
  end

endmodule
