// Unit testbench for st_filter on the rotator's multipliers

module st_filter_tb;

  parameter int T = 2;
  localparam int TAPS = 4 * T;
  localparam int FIRST_N = 3;
  localparam int SYMBOLS = 145;
  localparam int WORDS = TAPS + SYMBOLS * TAPS + SYMBOLS;
  localparam int TIMEOUT = 10000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic                start = 1'b0;
  logic                done;
  logic                busy;
  logic                row_req;
  logic          [7:0] row_n;
  logic                row_valid;
  logic [TAPS*16-1:0]  row_data;
  logic [TAPS*16-1:0]  w;
  logic         [63:0] mul_a;
  logic         [63:0] mul_b;
  logic        [127:0] product;
  logic                y_valid;
  logic                y_ready;
  logic         [15:0] y_data;
  logic signed  [15:0] r_next;
  logic signed  [15:0] x_next;

  qr_rotator #(.T(T)) u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .qr_mode     (1'b0),
    .issue       (1'b0),
    .issue_level ('0),
    .issue_x     (16'sd0),
    .r_operand   (16'sd0),
    .r_next      (r_next),
    .x_next      (x_next),
    .cs_valid    (1'b0),
    .cs_level    ('0),
    .cs_c        (16'sd0),
    .cs_s        (16'sd0),
    .share_a     (mul_a),
    .share_b     (mul_b),
    .product     (product)
  );

  st_filter #(.T(T)) dut (.*);

  always #5 clk = ~clk;

  // vectors: w, the rows of symbols 3 to 147, then y of the same symbols
  typedef logic [15:0] words_t [WORDS];

  words_t cases[$];
  words_t current;
  int errors = 0;
  int stall_percent = 30;
  int delay_min = 2;
  int delay_max = 12;

  initial begin
    string path;
    int file;
    int status;
    words_t v;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("delay_min=%d", delay_min));
    void'($value$plusargs("delay_max=%d", delay_max));
    file = $fopen({path, "/filters.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/filters.txt", path);
    end
    forever begin
      for (int k = 0; k < WORDS; k++) begin
        status = $fscanf(file, "%h", v[k]);
        if (status != 1) begin
          break;
        end
      end
      if (status != 1) begin
        break;
      end
      cases.push_back(v);
    end
    $fclose(file);
    if (cases.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // row source
  int row_wait = 0;
  int row_pending = 0;
  int row_expected_n = FIRST_N;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_wait <= 0;
    end else if (row_req) begin
      if (int'(row_n) != row_expected_n) begin
        $display("ERROR: row %0d requested, %0d expected", row_n, row_expected_n);
        errors++;
      end
      row_expected_n <= int'(row_n) + 1;
      row_valid <= 1'b0;
      row_data <= {TAPS{16'($urandom)}};
      row_pending <= int'(row_n) - FIRST_N;
      row_wait <= delay_min - 1 + int'($urandom_range(0, delay_max - delay_min));
    end else if (row_wait == 1) begin
      row_wait <= 0;
      row_valid <= 1'b1;
      for (int i = 0; i < TAPS; i++) begin
        row_data[16*i +: 16] <= current[TAPS + row_pending*TAPS + i];
      end
    end else if (row_wait > 1) begin
      row_wait <= row_wait - 1;
    end
  end

  // output consumer
  int y_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      y_ready <= 1'b0;
    end else begin
      y_ready <= int'($urandom_range(0, 99)) >= stall_percent;
      if (y_valid && y_ready) begin
        if (y_count >= SYMBOLS) begin
          $display("ERROR: more than %0d outputs", SYMBOLS);
          errors++;
        end else if (y_data !== current[TAPS + SYMBOLS*TAPS + y_count]) begin
          if (errors < 10) begin
            $display("ERROR: y[%0d] = %0d, model %0d", FIRST_N + y_count, $signed(y_data),
                     $signed(current[TAPS + SYMBOLS*TAPS + y_count]));
          end
          errors++;
        end
        y_count <= y_count + 1;
      end
    end
  end

  // done is a pulse of one cycle
  logic done_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && done && done_before) begin
      $display("ERROR: done high for two cycles");
      errors++;
    end
    done_before <= rst_n && done;
  end

  initial begin
    int cycles;
    int cycles_max;
    cycles_max = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    foreach (cases[c]) begin
      current = cases[c];
      for (int i = 0; i < TAPS; i++) begin
        w[16*i +: 16] = current[i];
      end
      row_expected_n = FIRST_N;
      y_count = 0;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > TIMEOUT) begin
          $fatal(1, "case %0d: no done after %0d cycles", c, TIMEOUT);
        end
      end
      if (y_count != SYMBOLS) begin
        $display("ERROR: case %0d gave %0d outputs", c, y_count);
        errors++;
      end
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end
      repeat (int'($urandom_range(0, 20))) @(negedge clk);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches over %0d cases", errors, cases.size());
    end
    $display("PASS: st_filter at T = %0d, %0d cases match the model, at most %0d cycles",
             T, cases.size(), cycles_max);
    $finish;
  end

endmodule
