// Unit testbench for row_builder against the reference model's rows

module row_builder_tb;

  parameter int T = 2;
  localparam int N = 4 * T + 4;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic      [5:0] lag = '0;
  logic      [8:0] len = '0;
  logic      [3:0] shift = 4'd4;
  logic            blind = 1'b0;
  logic      [2:0] tsc = '0;
  logic    [147:0] decisions = '0;
  logic            row_req = 1'b0;
  logic      [7:0] row_n = '0;
  logic            row_valid;
  logic [N*16-1:0] row_data;
  logic            rd_en;
  logic      [7:0] rd_addr;
  logic     [31:0] rd_data_p0;
  logic     [31:0] rd_data_p1;

  row_builder #(.T(T)) dut (.*);

  always #5 clk = ~clk;

  // Sample buffer, two cycles from read to data
  // Between reads the data lines carry random words, so a capture in the
  // wrong cycle shows up as a mismatch.
  logic [63:0] buffer [256];
  logic [1:0]  read_pipe = '0;
  logic [63:0] word_pipe [2];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], rd_en};
    word_pipe[0] <= buffer[rd_addr];
    word_pipe[1] <= word_pipe[0];
  end

  assign rd_data_p0 = read_pipe[1] ? word_pipe[1][31:0] : $urandom;
  assign rd_data_p1 = read_pipe[1] ? word_pipe[1][63:32] : $urandom;

  // Rows: lag len shift blind tsc decisions n row
  typedef struct {
    logic [7:0]      lag;
    logic [11:0]     len;
    logic [3:0]      shift;
    logic [3:0]      blind;
    logic [3:0]      tsc;
    logic [147:0]    decisions;
    logic [7:0]      n;
    logic [N*16-1:0] row;
  } request_t;

  request_t requests[$];

  initial begin
    string buffer_path;
    string row_path;
    int    file;
    request_t q;
    if (!$value$plusargs("buffer=%s", buffer_path) || !$value$plusargs("rows=%s", row_path)) begin
      $fatal(1, "give +buffer=FILE +rows=FILE");
    end
    $readmemh(buffer_path, buffer);
    file = $fopen(row_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", row_path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", q.lag, q.len, q.shift, q.blind, q.tsc,
                   q.decisions, q.n, q.row) == 8) begin
      requests.push_back(q);
    end
    $fclose(file);
    if (requests.size() == 0) begin
      $fatal(1, "no rows in %s", row_path);
    end
    $display("loaded %0d rows", requests.size());
  end

  // Requests and checks
  // Signals are sampled at the edge, so after a request in cycle k the wait
  // count w sees cycle k + w - 1. Now and then a request is cut short by
  // another one two to four cycles later, and only the second row is checked.
  int unsigned cycle = 0;
  int unsigned next = 0;
  int unsigned checked = 0;
  int unsigned aborted = 0;
  int unsigned errors = 0;
  int unsigned waited = 0;
  int unsigned longest = 0;
  int unsigned hold = 0;
  int          abort_in = -1;
  bit          busy = 1'b0;
  logic [N*16-1:0] held;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic issue(input request_t q);
    lag <= q.lag[5:0];
    len <= q.len[8:0];
    shift <= q.shift;
    blind <= q.blind[0];
    tsc <= q.tsc[2:0];
    decisions <= q.decisions;
    row_req <= 1'b1;
    row_n <= q.n;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle == 5) begin
      rst_n <= 1'b1;
    end
    row_req <= 1'b0;
    row_n <= 8'($urandom);

    if (rst_n && cycle > 8) begin
      if (busy) begin
        waited++;
        if (abort_in > 0) begin
          abort_in--;
        end else if (abort_in == 0) begin
          abort_in = -1;
          issue(requests[next]);
          waited = 0;
        end else if (waited == 1) begin
          // request cycle, the previous row may still be valid
        end else if (waited == 2 && row_valid !== 1'b0) begin
          fail("row_valid still high after a request");
        end else if (row_valid === 1'b1) begin
          if (waited - 1 > longest) begin
            longest = waited - 1;
          end
          if (waited - 1 > 12) begin
            fail($sformatf("row_valid %0d cycles after the request", waited - 1));
          end
          if (row_data !== requests[next].row) begin
            fail($sformatf("n=%0d lag=%0d len=%0d shift=%0d blind=%0d: row %h, expected %h",
                           requests[next].n, requests[next].lag, requests[next].len,
                           requests[next].shift, requests[next].blind[0], row_data,
                           requests[next].row));
          end
          checked++;
          held = row_data;
          hold = $urandom_range(3);
          next++;
          busy = 1'b0;
        end else if (waited > 20) begin
          fail("no row_valid");
          $fatal(1, "FAIL");
        end
      end else if (hold > 0) begin
        hold--;
        if (row_valid !== 1'b1 || row_data !== held) begin
          fail("row not held");
        end
      end else if (next < requests.size()) begin
        if ($urandom_range(15) == 0) begin
          request_t dummy;
          dummy = requests[$urandom_range(requests.size() - 1)];
          issue(dummy);
          abort_in = $urandom_range(3, 1);
          aborted++;
        end else begin
          issue(requests[next]);
        end
        busy = 1'b1;
        waited = 0;
      end else begin
        $display("row_builder T=%0d: %0d rows checked, %0d cut short, longest wait %0d cycles, %0d errors",
                 T, checked, aborted, longest, errors);
        if (errors != 0) begin
          $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
      end
    end
  end

endmodule
