// Unit testbench for viterbi against the reference model

module viterbi_tb;

  // cycle limits of unstalled passes
  parameter int MODE0_LIMIT = 145 * 4 + 40;
  parameter int MODE1_LIMIT = 145 * 2 + 40;
  parameter int TRACE_LIMIT = 200;
  parameter int Y_SPACING   = 4;

  localparam int SYMBOLS    = 145;
  localparam int FIRST      = 3;
  localparam int LAST       = 147;
  localparam int TRACE_READS = 142;
  localparam int WORDS      = 29;
  localparam int RECORD     = 1 + 3 + SYMBOLS + SYMBOLS + 1 + WORDS;
  localparam int MAX_CASES  = 200;
  localparam int Y_BASE     = 4;
  localparam int SV_BASE    = Y_BASE + SYMBOLS;
  localparam int DEC_BASE   = SV_BASE + SYMBOLS;
  localparam int SOFT_BASE  = DEC_BASE + 1;
  localparam int TIMEOUT    = 20000;
  localparam int SHOWN_ERRORS = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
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
  string        labels [MAX_CASES];
  int           cases = 0;
  int           base = 0;
  int           errors = 0;
  string        context_text = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %s, %0t: %s", context_text, $time, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS viterbi: %0d cases, back-to-back passes and resets in mid-pass", cases);
      $finish;
    end else begin
      $display("FAIL viterbi: %0d errors", errors);
      $fatal(1, "viterbi bench failed");
    end
  endtask

  // survivor store, two cycles from read to data as in the wrapper
  logic [7:0] survivor_store [256];
  logic [7:0] macro_out = '0;

  always @(posedge clk) begin
    if (sv_req && sv_we) begin
      survivor_store[sv_addr] <= sv_wdata;
    end
    if (sv_req && !sv_we) begin
      macro_out <= survivor_store[sv_addr];
    end
    sv_rdata <= macro_out;
  end

  task automatic scramble_store();
    for (int a = 0; a < 256; a++) begin
      survivor_store[a] = 8'($urandom);
    end
  endtask

  // soft stream sink
  int soft_stall = 0;

  always @(negedge clk) begin
    soft_ready = (soft_stall == 0) || (int'($urandom_range(99)) >= soft_stall);
  end

  // Port monitor. Everything is sampled at the rising edge, before the
  // design's flops update, so a transfer is counted in the cycle it happens.
  int          cycle = 0;
  logic        active = 1'b0;
  int          pass_mode = 0;
  int          pass_base = 0;
  int          start_cycle = 0;
  int          done_cycle = 0;
  int          done_count = 0;
  int          y_count = 0;
  int          y_taken = 0;
  int          y_cycles [SYMBOLS];
  int          spacing_min = 0;
  int          spacing_max = 0;
  int          writes = 0;
  int          last_write_cycle = 0;
  int          reads = 0;
  int          read_address = 0;
  int          words = 0;
  int          survivor_latency = -1;
  logic        decisions_bad = 1'b0;
  logic        in_reset = 1'b0;
  int          reset_end_cycle = 0;
  logic        waiting = 1'b0;
  logic [32:0] waiting_word = '0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // the reset is taken at the first edge, so from the second edge on every port is idle
      if (in_reset && (y_ready || soft_valid || done || sv_req)) begin
        fail($sformatf("port active in reset: y_ready %b soft_valid %b done %b sv_req %b",
                       y_ready, soft_valid, done, sv_req));
      end
      in_reset = 1'b1;
      active = 1'b0;
      waiting = 1'b0;
    end else begin
      if (in_reset) begin
        reset_end_cycle = cycle;
      end
      in_reset = 1'b0;

      // filter output
      if (y_valid && y_ready) begin
        y_taken++;
        if (!active) begin
          fail("y taken with no pass under way");
        end else if (y_count >= SYMBOLS) begin
          fail("more than 145 y taken");
        end else begin
          y_cycles[y_count] = cycle;
          if (y_count > 0) begin
            int spacing;
            spacing = cycle - y_cycles[y_count - 1];
            spacing_min = (spacing < spacing_min) ? spacing : spacing_min;
            spacing_max = (spacing > spacing_max) ? spacing : spacing_max;
            if (pass_mode == 0 && spacing < Y_SPACING) begin
              fail($sformatf("y[%0d] taken %0d cycles after y[%0d], at least %0d expected in mode 0",
                             FIRST + y_count, spacing, FIRST + y_count - 1, Y_SPACING));
            end
          end
          y_count++;
        end
      end

      // survivor store
      if (sv_req) begin
        if (!active || pass_mode != 0) begin
          fail($sformatf("survivor access (we %b, address %0d) outside a mode 0 pass", sv_we, sv_addr));
        end else if (sv_we) begin
          if (writes >= SYMBOLS) begin
            fail($sformatf("survivor write to address %0d after the last symbol", sv_addr));
          end else if (int'(sv_addr) != FIRST + writes) begin
            fail($sformatf("survivor write to address %0d, symbol %0d expected", sv_addr, FIRST + writes));
          end else if (writes >= y_count) begin
            fail($sformatf("survivor word %0d written before y[%0d] was taken", sv_addr, sv_addr));
          end else begin
            int latency;
            latency = cycle - y_cycles[writes];
            if (survivor_latency < 0) begin
              survivor_latency = latency;
            end else if (latency != survivor_latency) begin
              fail($sformatf("survivor word %0d written %0d cycles after its y, %0d before", sv_addr,
                             latency, survivor_latency));
            end
            if (sv_wdata !== vectors[pass_base + SV_BASE + writes][7:0]) begin
              fail($sformatf("survivor word %0d: got %02x, expected %02x", sv_addr, sv_wdata,
                             vectors[pass_base + SV_BASE + writes][7:0]));
            end
          end
          writes++;
          last_write_cycle = cycle;
        end else begin
          if (writes != SYMBOLS) begin
            fail($sformatf("traceback read of %0d after %0d survivor writes", sv_addr, writes));
          end
          if (int'(sv_addr) != read_address) begin
            fail($sformatf("traceback read of %0d, %0d expected", sv_addr, read_address));
          end
          read_address--;
          reads++;
        end
      end

      // soft words
      if (waiting && !soft_valid) begin
        fail("soft_valid dropped before the word was taken");
      end else if (waiting && {soft_last, soft_data} !== waiting_word) begin
        fail("soft word changed while waiting");
      end
      if (soft_valid && (!active || pass_mode != 1)) begin
        fail("soft_valid outside a mode 1 pass");
      end else if (soft_valid && soft_ready) begin
        if (words >= WORDS) begin
          fail("more than 29 soft words");
        end else begin
          if (soft_data !== vectors[pass_base + SOFT_BASE + words][31:0]) begin
            fail($sformatf("soft word %0d: got %08x, expected %08x", words, soft_data,
                           vectors[pass_base + SOFT_BASE + words][31:0]));
          end
          if (soft_last !== (words == WORDS - 1)) begin
            fail($sformatf("soft_last %b on word %0d", soft_last, words));
          end
        end
        words++;
      end
      waiting = soft_valid && !soft_ready;
      waiting_word = {soft_last, soft_data};

      // the reliability pass works from the decisions of the forward pass
      if (active && pass_mode == 1 && !decisions_bad && decisions !== vectors[pass_base + DEC_BASE]) begin
        decisions_bad = 1'b1;
        fail($sformatf("decisions in the mode 1 pass: %037x, expected %037x", decisions,
                       vectors[pass_base + DEC_BASE]));
      end

      if (done) begin
        if (!active) begin
          fail("done with no pass under way");
        end
        active = 1'b0;
        done_cycle = cycle;
        done_count++;
      end

      if (start) begin
        if (active) begin
          fail("start during a pass");
        end
        active = 1'b1;
        pass_mode = int'(mode);
        pass_base = base;
        start_cycle = cycle;
        y_count = 0;
        spacing_min = TIMEOUT;
        spacing_max = 0;
        writes = 0;
        last_write_cycle = 0;
        reads = 0;
        read_address = LAST;
        words = 0;
        decisions_bad = 1'b0;
      end
    end
  end

  // Drivers, all at the falling edge. A pass that starts back to back
  // starts in the cycle right after the done of the one before.
  task automatic start_pass(input int mode_value, input bit back_to_back);
    if (!back_to_back) begin
      repeat ($urandom_range(1, 4)) @(negedge clk);
    end
    mode = 2'(mode_value);
    shift = vectors[base][3:0];
    g = {vectors[base + 3][15:0], vectors[base + 2][15:0], vectors[base + 1][15:0]};
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (back_to_back && start_cycle != done_cycle + 1 && start_cycle != reset_end_cycle) begin
      fail($sformatf("bench: start %0d cycles after done", start_cycle - done_cycle));
    end
  endtask

  task automatic wait_cycles_or_fail(inout int waited, input string what);
    waited++;
    if (waited > TIMEOUT) begin
      fail($sformatf("%s: no progress in %0d cycles", what, TIMEOUT));
      finish_run();
    end
  endtask

  // Before each symbol y_valid is low for a while, with the chance
  // stall_percent per cycle or for up to max_gap cycles. Once valid, the
  // word is held until it is taken.
  task automatic drive_y(input int count, input int stall_percent, input int max_gap);
    for (int n = 0; n < count; n++) begin
      int gap;
      int taken;
      int waited;
      gap = (max_gap > 0) ? int'($urandom_range(max_gap)) : 0;
      while (gap > 0 || (stall_percent > 0 && int'($urandom_range(99)) < stall_percent)) begin
        y_valid = 1'b0;
        y_data = 16'($urandom);
        @(negedge clk);
        gap = (gap > 0) ? gap - 1 : 0;
      end
      y_valid = 1'b1;
      y_data = vectors[base + Y_BASE + n][15:0];
      taken = y_taken;
      waited = 0;
      do begin
        @(negedge clk);
        wait_cycles_or_fail(waited, $sformatf("y[%0d]", FIRST + n));
      end while (y_taken == taken);
    end
    y_valid = 1'b0;
    y_data = 16'($urandom);
  endtask

  task automatic wait_done();
    int count;
    int waited;
    count = done_count;
    waited = 0;
    while (done_count == count) begin
      @(negedge clk);
      wait_cycles_or_fail(waited, "done");
    end
  endtask

  // Checks of a finished pass, in the cycle after its done
  int forward_cycles;
  int trace_cycles;
  int mode1_cycles;
  int mode0_spacing;
  int mode0_spacing_max;
  int mode1_spacing;

  task automatic check_mode0(input bit unstalled);
    forward_cycles = last_write_cycle - start_cycle;
    trace_cycles = done_cycle - last_write_cycle;
    mode0_spacing = spacing_min;
    mode0_spacing_max = spacing_max;
    if (y_count != SYMBOLS || writes != SYMBOLS || reads != TRACE_READS) begin
      fail($sformatf("mode 0: %0d y, %0d survivor writes, %0d reads", y_count, writes, reads));
    end
    if (decisions !== vectors[base + DEC_BASE]) begin
      fail($sformatf("decisions: got %037x, expected %037x", decisions, vectors[base + DEC_BASE]));
    end
    if (unstalled && forward_cycles > MODE0_LIMIT) begin
      fail($sformatf("mode 0: last survivor write %0d cycles after start, limit %0d", forward_cycles, MODE0_LIMIT));
    end
    if (trace_cycles > TRACE_LIMIT) begin
      fail($sformatf("traceback: %0d cycles, limit %0d", trace_cycles, TRACE_LIMIT));
    end
  endtask

  task automatic check_mode1(input bit unstalled);
    mode1_cycles = done_cycle - start_cycle;
    mode1_spacing = spacing_max;
    if (y_count != SYMBOLS || words != WORDS) begin
      fail($sformatf("mode 1: %0d y, %0d soft words", y_count, words));
    end
    if (decisions !== vectors[base + DEC_BASE]) begin
      fail($sformatf("decisions after the mode 1 pass: %037x, expected %037x", decisions, vectors[base + DEC_BASE]));
    end
    if (unstalled && mode1_cycles > MODE1_LIMIT) begin
      fail($sformatf("mode 1: %0d cycles, limit %0d", mode1_cycles, MODE1_LIMIT));
    end
    if (unstalled && spacing_max > 2) begin
      fail($sformatf("mode 1: y taken up to %0d cycles apart without stalls, 2 expected", spacing_max));
    end
  endtask

  task automatic select_case(input int index, input string what);
    base = index * RECORD;
    context_text = $sformatf("case %0d %s, %s", index, labels[index], what);
  endtask

  // both passes of one case
  task automatic run_case(input int index, input bit back_to_back, input int stall_percent, input int max_gap,
                          input int soft_percent, input string what);
    int case_errors;
    bit unstalled;
    case_errors = errors;
    unstalled = (stall_percent == 0 && max_gap == 0);
    select_case(index, what);
    if (!back_to_back) begin
      scramble_store();
    end
    start_pass(0, back_to_back);
    drive_y(SYMBOLS, stall_percent, max_gap);
    wait_done();
    check_mode0(unstalled);

    soft_stall = soft_percent;
    start_pass(1, back_to_back);
    drive_y(SYMBOLS, stall_percent, max_gap);
    wait_done();
    check_mode1(unstalled && soft_percent == 0);
    soft_stall = 0;

    $display("case %0d %-18s shift %2d, y stall %2d%% gap %0d, soft stall %2d%%, %s: mode 0 %0d + %0d cycles, y %0d to %0d apart, mode 1 %0d cycles, y %0d apart at most, %s",
             index, labels[index], shift, stall_percent, max_gap, soft_percent, what, forward_cycles,
             trace_cycles, mode0_spacing, mode0_spacing_max, mode1_cycles, mode1_spacing,
             (errors == case_errors) ? "ok" : "FAILED");
  endtask

  // Cut a pass short with a reset and start the next case in the first
  // cycle after it, which must give exact results.
  task automatic reset_and_restart(input int reset_cycles, input int index, input string what);
    rst_n = 1'b0;
    y_valid = 1'b0;
    start = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    run_case(index, 1'b1, 0, 7, 30, what);
  endtask

  initial begin
    string path;
    int file;
    int seed;
    int first_forward;
    int first_trace;
    int first_mode1;
    int cut_case;
    int next_case;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({path, "/count.hex"}, case_count);
    $readmemh({path, "/cases.hex"}, vectors);
    cases = int'(case_count[0]);
    if (cases < 4 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d", cases);
    end
    file = $fopen({path, "/labels.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/labels.txt", path);
    end
    for (int c = 0; c < cases; c++) begin
      if ($fscanf(file, "%s", labels[c]) != 1) begin
        $fatal(1, "labels.txt ends at case %0d", c);
      end
    end
    $fclose(file);

    scramble_store();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every case, with stalls of y and the soft stream in turn
    for (int c = 0; c < cases; c++) begin
      int stall_percent;
      int max_gap;
      int soft_percent;
      bit back_to_back;
      stall_percent = 0;
      max_gap = 0;
      soft_percent = 0;
      back_to_back = (c >= 2) && (c % 3 == 0);
      if (c >= 2) begin
        case (c % 4)
          1: max_gap = 6;
          2: max_gap = 12;
          3: stall_percent = 60;
          default: ;
        endcase
        soft_percent = ((c % 5) == 4) ? 95 : ((c + 1) % 4) * 20;
      end
      run_case(c, back_to_back, stall_percent, max_gap, soft_percent, back_to_back ? "back to back" : "after idle");
      if (c == 0) begin
        first_forward = forward_cycles;
        first_trace = trace_cycles;
        first_mode1 = mode1_cycles;
      end
    end

    // mode 0 twice back to back, the second on another case
    select_case(cases - 1, "first of two mode 0 passes");
    start_pass(0, 1'b0);
    drive_y(SYMBOLS, 0, 0);
    wait_done();
    check_mode0(1'b1);
    run_case(0, 1'b1, 0, 0, 0, "second of two mode 0 passes");

    // Resets in mid-pass: early, mid and late in the forward pass, with
    // symbols still in the pipeline, in the traceback and in mode 1. Survivor
    // words of the cut pass stay in the store.
    cut_case = cases - 2;
    next_case = 2;
    for (int cut = 0; cut < 7; cut++) begin
      int symbols;
      int waited;
      select_case(cut_case, $sformatf("cut %0d", cut));
      if (cut == 6) begin
        start_pass(0, 1'b0);
        drive_y(SYMBOLS, 0, 0);
        wait_done();
        check_mode0(1'b1);
        start_pass(1, 1'b1);
        drive_y(60, 0, 0);
      end else begin
        start_pass(0, 1'b0);
        case (cut)
          0: symbols = 0;
          1: symbols = 1;
          2: symbols = 70;
          3: symbols = 144;
          default: symbols = SYMBOLS;
        endcase
        drive_y(symbols, 0, 0);
        if (cut == 5) begin
          waited = 0;
          while (writes != SYMBOLS) begin
            @(negedge clk);
            wait_cycles_or_fail(waited, "last survivor write");
          end
          repeat (30) @(negedge clk);
        end
      end
      reset_and_restart(4 + cut % 3, next_case, $sformatf("first pass after reset cut %0d", cut));
      next_case = (next_case + 7) % cases;
    end

    $display("survivor word written %0d cycles after its y", survivor_latency);
    $display("FIGURE viterbi_mode0_cycles %0d", first_forward);
    $display("FIGURE viterbi_traceback_cycles %0d", first_trace);
    $display("FIGURE viterbi_mode1_cycles %0d", first_mode1);
    finish_run();
  end

endmodule
