// Unit testbench for eq_solver: both passes of one model burst, bit-exact

module eq_solver_tb;

  parameter int T = 2;
  localparam int N = 4 * T + 4;
  localparam int SYMBOLS = 148;
  localparam int TIMEOUT = 40000;

  localparam int TRAIN_FIRST_N = 64;
  localparam int TRAIN_ROWS = 23;
  localparam int BLIND_FIRST_N = 3;
  localparam int BLIND_ROWS = 145;
  localparam int FILTER_FIRST_N = 3;
  localparam int FILTER_LAST_N = 147;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  qr_start = 1'b0;
  logic            [7:0] qr_first_n = '0;
  logic            [7:0] qr_rows = '0;
  logic           [11:0] diag_load = '0;
  logic                  qr_done;
  logic                  bs_start = 1'b0;
  logic                  bs_done;
  logic [(N-1)*16-1:0]   u;
  logic                  zero_diag;
  logic           [15:0] residual;
  logic                  flt_start = 1'b0;
  logic                  row_req;
  logic            [7:0] row_n;
  logic                  row_valid;
  logic     [N*16-1:0]   row_data;
  logic                  y_valid;
  logic                  y_ready;
  logic           [15:0] y_data;
  logic                  flt_done;

  eq_solver #(.T(T)) dut (.*);

  always #5 clk = ~clk;

  // model vectors
  logic [15:0] rows_train [SYMBOLS*N];
  logic [15:0] rows_filter [SYMBOLS*N];
  logic [15:0] rows_blind [SYMBOLS*N];
  logic [15:0] r_train [N*N];
  logic [15:0] r_blind [N*N];
  logic [15:0] u_train [N-1];
  logic [15:0] u_blind [N-1];
  logic [15:0] y_train [SYMBOLS];
  logic [15:0] y_blind [SYMBOLS];
  logic [15:0] params [5];

  int errors = 0;
  int stall_percent = 0;
  int delay_min = T + 3;
  int delay_max = 12;
  int seed = 1;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("delay_min=%d", delay_min));
    void'($value$plusargs("delay_max=%d", delay_max));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({path, "/rows_train.hex"}, rows_train);
    $readmemh({path, "/rows_filter.hex"}, rows_filter);
    $readmemh({path, "/rows_blind.hex"}, rows_blind);
    $readmemh({path, "/r_train.hex"}, r_train);
    $readmemh({path, "/r_blind.hex"}, r_blind);
    $readmemh({path, "/u_train.hex"}, u_train);
    $readmemh({path, "/u_blind.hex"}, u_blind);
    $readmemh({path, "/y_train.hex"}, y_train);
    $readmemh({path, "/y_blind.hex"}, y_blind);
    $readmemh({path, "/params.hex"}, params);
    void'($urandom(seed));
  end

  // row source
  // Rows are served from the table of the running pass. The data is garbage
  // until row_valid rises, so an early take shows as a mismatch.
  typedef enum int {
    TABLE_TRAIN,
    TABLE_FILTER,
    TABLE_BLIND
  } table_t;

  table_t       row_table = TABLE_TRAIN;
  int           row_low = 0;
  int           row_high = -1;
  int           row_expected_n = 0;
  int           row_wait = 0;
  int           row_pending_n = 0;
  int           requests = 0;

  function automatic logic [15:0] table_word(table_t which, int n, int element);
    case (which)
      TABLE_TRAIN: return rows_train[n*N + element];
      TABLE_FILTER: return rows_filter[n*N + element];
      default: return rows_blind[n*N + element];
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_wait <= 0;
    end else if (row_req) begin
      if (int'(row_n) != row_expected_n || int'(row_n) < row_low || int'(row_n) > row_high) begin
        $display("ERROR: row %0d requested, %0d expected in %0d..%0d",
                 row_n, row_expected_n, row_low, row_high);
        errors++;
      end
      row_expected_n <= int'(row_n) + 1;
      requests <= requests + 1;
      row_valid <= 1'b0;
      for (int element = 0; element < N; element++) begin
        row_data[16*element +: 16] <= 16'($urandom);
      end
      row_pending_n <= int'(row_n);
      row_wait <= delay_min - 1 + int'($urandom_range(0, delay_max - delay_min));
    end else if (row_wait == 1) begin
      row_wait <= 0;
      row_valid <= 1'b1;
      for (int element = 0; element < N; element++) begin
        row_data[16*element +: 16] <= table_word(row_table, row_pending_n, element);
      end
    end else if (row_wait > 1) begin
      row_wait <= row_wait - 1;
    end
  end

  // R as written through the write ports
  logic signed [15:0] r_shadow [16][16];

  always @(posedge clk) begin
    if (dut.rf_load) begin
      for (int row = 0; row < N; row++) begin
        for (int col = 0; col < N; col++) begin
          r_shadow[row][col] <= (row == col) ? dut.rf_diag : 16'd0;
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (dut.wr_en[port]) begin
        r_shadow[dut.wr_row[4*port +: 4]][dut.wr_col[4*port +: 4]] <= dut.wr_data[16*port +: 16];
      end
    end
  end

  // output consumer
  logic        y_expect_blind = 1'b0;
  int          y_next_n = FILTER_FIRST_N;

  always @(posedge clk) begin
    if (!rst_n) begin
      y_ready <= 1'b0;
    end else begin
      y_ready <= int'($urandom_range(0, 99)) >= stall_percent;
      if (y_valid && y_ready) begin
        automatic logic [15:0] expected = y_expect_blind ? y_blind[y_next_n] : y_train[y_next_n];
        if (y_next_n > FILTER_LAST_N) begin
          $display("ERROR: output beyond y[%0d]", FILTER_LAST_N);
          errors++;
        end else if (y_data !== expected) begin
          $display("ERROR: y[%0d] = %0d, model %0d", y_next_n, $signed(y_data), $signed(expected));
          errors++;
        end
        y_next_n <= y_next_n + 1;
      end
    end
  end

  // steps
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 20 * TIMEOUT) begin
      $fatal(1, "timeout at cycle %0d", cycle);
    end
  end

  typedef enum int {
    QR_DONE,
    BS_DONE,
    FLT_DONE
  } event_t;

  function automatic logic flag(event_t which);
    case (which)
      QR_DONE: return qr_done;
      BS_DONE: return bs_done;
      default: return flt_done;
    endcase
  endfunction

  task automatic wait_for(input event_t which, output int cycles);
    int start_cycle;
    start_cycle = cycle;
    do begin
      @(posedge clk);
      if (cycle - start_cycle > TIMEOUT) begin
        $fatal(1, "no %s after %0d cycles", which.name(), TIMEOUT);
      end
    end while (!flag(which));
    cycles = cycle - start_cycle;
  endtask

  task automatic run_qr(input string name, input table_t which, input int first_n, input int rows,
                        input logic [15:0] expected [N*N]);
    int cycles;
    int mismatches;
    row_table = which;
    row_low = first_n;
    row_high = first_n + rows - 1;
    row_expected_n = first_n;
    requests = 0;
    @(negedge clk);
    qr_first_n = 8'(first_n);
    qr_rows = 8'(rows);
    qr_start = 1'b1;
    @(negedge clk);
    qr_start = 1'b0;
    wait_for(QR_DONE, cycles);
    cycles = cycles + 1;
    mismatches = 0;
    for (int row = 0; row < N; row++) begin
      for (int col = row; col < N; col++) begin
        if (r_shadow[row][col] !== expected[row*N + col]) begin
          if (mismatches < 10) begin
            $display("ERROR: %s R[%0d][%0d] = %0d, model %0d", name, row, col,
                     r_shadow[row][col], $signed(expected[row*N + col]));
          end
          mismatches++;
        end
      end
    end
    if (residual !== expected[N*N - 1]) begin
      $display("ERROR: %s residual %0d, model %0d", name, $signed(residual), $signed(expected[N*N - 1]));
      mismatches++;
    end
    if (requests != rows) begin
      $display("ERROR: %s took %0d row requests for %0d rows", name, requests, rows);
      mismatches++;
    end
    errors += mismatches;
    $display("%s QR: %0d rows, %0d cycles from qr_start to qr_done, R %s", name, rows, cycles,
             (mismatches == 0) ? "matches" : "differs");
    $display("FIGURE qr_%s_cycles %0d", name, cycles);
  endtask

  task automatic run_back_subst(input string name, input logic [15:0] expected [N-1],
                                input logic expected_zero);
    int cycles;
    int mismatches;
    @(negedge clk);
    bs_start = 1'b1;
    @(negedge clk);
    bs_start = 1'b0;
    wait_for(BS_DONE, cycles);
    cycles = cycles + 1;
    mismatches = 0;
    for (int i = 0; i < N - 1; i++) begin
      if (u[16*i +: 16] !== expected[i]) begin
        $display("ERROR: %s U[%0d] = %0d, model %0d", name, i, $signed(u[16*i +: 16]),
                 $signed(expected[i]));
        mismatches++;
      end
    end
    if (zero_diag !== expected_zero) begin
      $display("ERROR: %s zero_diag %0b, model %0b", name, zero_diag, expected_zero);
      mismatches++;
    end
    errors += mismatches;
    $display("%s back-substitution: %0d cycles, U %s", name, cycles,
             (mismatches == 0) ? "matches" : "differs");
    $display("FIGURE bs_%s_cycles %0d", name, cycles);
  endtask

  task automatic run_filter(input string name, input table_t which, input logic blind);
    int cycles;
    int errors_before;
    errors_before = errors;
    row_table = which;
    row_low = FILTER_FIRST_N;
    row_high = FILTER_LAST_N;
    row_expected_n = FILTER_FIRST_N;
    y_expect_blind = blind;
    y_next_n = FILTER_FIRST_N;
    @(negedge clk);
    flt_start = 1'b1;
    @(negedge clk);
    flt_start = 1'b0;
    wait_for(FLT_DONE, cycles);
    cycles = cycles + 1;
    if (y_next_n != FILTER_LAST_N + 1) begin
      $display("ERROR: %s filter gave %0d outputs", name, y_next_n - FILTER_FIRST_N);
      errors++;
    end
    $display("%s filter: %0d cycles from flt_start to flt_done, y %s", name, cycles,
             (errors == errors_before) ? "matches" : "differs");
    $display("FIGURE flt_%s_cycles %0d", name, cycles);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    diag_load = params[0][11:0];
    repeat (3) @(posedge clk);

    run_qr("train", TABLE_TRAIN, TRAIN_FIRST_N, TRAIN_ROWS, r_train);
    run_back_subst("train", u_train, params[1][0]);
    run_filter("train", TABLE_FILTER, 1'b0);
    run_qr("blind", TABLE_BLIND, BLIND_FIRST_N, BLIND_ROWS, r_blind);
    run_back_subst("blind", u_blind, params[2][0]);
    run_filter("blind", TABLE_BLIND, 1'b1);

    repeat (5) @(posedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches (T = %0d)", errors, T);
    end
    $display("PASS: eq_solver at T = %0d matches the model", T);
    $finish;
  end

endmodule
