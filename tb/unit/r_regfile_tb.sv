// Unit testbench for r_regfile with random traffic against a plain array

module r_regfile_tb;

  parameter int T = 2;
  localparam int N = 4 * T + 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        load = 1'b0;
  logic [15:0] diag_value = '0;
  logic  [2:0] rd_en = '0;
  logic [11:0] rd_row = '0;
  logic [11:0] rd_col = '0;
  logic [47:0] rd_data;
  logic  [1:0] wr_en = '0;
  logic  [7:0] wr_row = '0;
  logic  [7:0] wr_col = '0;
  logic [31:0] wr_data = '0;

  r_regfile #(.T(T)) dut (.*);

  always #5 clk = ~clk;

  logic [15:0] reference [16][16];
  logic [15:0] expected [3];
  bit          expected_known [3];
  int unsigned cycle = 0;
  int unsigned cycles = 200000;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned loads = 0;
  int unsigned errors = 0;
  bit          loaded = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int p = 0; p < 3; p++) begin
      expected_known[p] = 1'b0;
    end
  end

  // A random upper-triangle address
  task automatic pick(output logic [3:0] row, output logic [3:0] col);
    row = 4'($urandom_range(N - 1));
    col = 4'($urandom_range(N - 1, int'(row)));
  endtask

  always @(posedge clk) begin
    logic [3:0] row;
    logic [3:0] col;
    logic [3:0] row1;
    logic [3:0] col1;
    bit         do_load;
    cycle++;
    if (cycle == 5) begin
      rst_n <= 1'b1;
    end

    // Operand flops against the reads of two cycles back
    for (int p = 0; p < 3; p++) begin
      if (expected_known[p] && rd_data[16*p +: 16] !== expected[p]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR cycle %0d port %0d: %h, expected %h", cycle, p, rd_data[16*p +: 16], expected[p]);
        end
      end
    end

    // What the edge now taken does
    for (int p = 0; p < 3; p++) begin
      if (rd_en[p]) begin
        expected[p] = reference[rd_row[4*p +: 4]][rd_col[4*p +: 4]];
        expected_known[p] = loaded;
        reads++;
      end
    end
    if (load) begin
      for (int r = 0; r < N; r++) begin
        for (int c = 0; c < N; c++) begin
          reference[r][c] = (r == c) ? diag_value : 16'd0;
        end
      end
      loaded = 1'b1;
      loads++;
    end
    for (int w = 0; w < 2; w++) begin
      if (wr_en[w]) begin
        reference[wr_row[4*w +: 4]][wr_col[4*w +: 4]] = wr_data[16*w +: 16];
        writes++;
      end
    end

    // Next cycle
    do_load = rst_n && (cycle == 8 || $urandom_range(499) == 0);
    load <= do_load;
    diag_value <= 16'($urandom);
    for (int p = 0; p < 3; p++) begin
      pick(row, col);
      rd_row[4*p +: 4] <= row;
      rd_col[4*p +: 4] <= col;
      rd_en[p] <= rst_n && $urandom_range(3) != 0;
    end
    pick(row, col);
    pick(row1, col1);
    wr_row <= {row1, row};
    wr_col <= {col1, col};
    wr_data <= $urandom;
    if (!rst_n || do_load) begin
      wr_en <= 2'b00;
    end else begin
      wr_en[0] <= $urandom_range(2) != 0;
      wr_en[1] <= $urandom_range(2) != 0 && !(row1 == row && col1 == col);
    end

    if (cycle == cycles) begin
      $display("r_regfile T=%0d: %0d reads, %0d writes, %0d loads, %0d errors", T, reads, writes, loads, errors);
      if (errors != 0 || reads == 0) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
