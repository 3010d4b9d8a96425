// Unit testbench for back_subst with the register file, boundary unit and rotator

module back_subst_tb;

  parameter int T = 2;
  localparam int N = 4 * T + 4;
  localparam int TIMEOUT = 2000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;

  // register file
  logic                  load = 1'b0;
  logic           [47:0] rd_data;
  logic            [1:0] wr_en = '0;
  logic            [7:0] wr_row = '0;
  logic            [7:0] wr_col = '0;
  logic           [31:0] wr_data = '0;
  logic                  bs_rd_en;
  logic            [3:0] bs_rd_row;
  logic            [3:0] bs_rd_col;

  r_regfile #(.T(T)) u_regfile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load       (load),
    .diag_value (16'd0),
    .rd_en      ({bs_rd_en, 2'b00}),
    .rd_row     ({bs_rd_row, 8'd0}),
    .rd_col     ({bs_rd_col, 8'd0}),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_col     (wr_col),
    .wr_data    (wr_data)
  );

  // boundary unit
  logic               recip_valid;
  logic               out_valid;
  logic signed [15:0] out_c;
  logic signed [15:0] out_s;
  logic        [15:0] out_rho;
  logic        [15:0] out_y1;
  logic         [4:0] out_e;
  logic               out_zero;

  qr_boundary u_boundary (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (recip_valid),
    .in_r      (rd_data[47:32]),
    .in_x      (16'sd0),
    .out_valid (out_valid),
    .out_c     (out_c),
    .out_s     (out_s),
    .out_rho   (out_rho),
    .out_y1    (out_y1),
    .out_e     (out_e),
    .out_zero  (out_zero)
  );

  // multiplier lanes
  logic               [63:0] mul_a;
  logic               [63:0] mul_b;
  logic              [127:0] product;
  logic signed        [15:0] r_next;
  logic signed        [15:0] x_next;

  qr_rotator #(.T(T)) u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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

  // unit under test
  logic                  start = 1'b0;
  logic                  done;
  logic                  busy;
  logic [(N-1)*16-1:0]   u;
  logic                  zero_diag;

  back_subst #(.T(T)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .done         (done),
    .busy         (busy),
    .rd_en        (bs_rd_en),
    .rd_row       (bs_rd_row),
    .rd_col       (bs_rd_col),
    .rd_data      (rd_data[47:32]),
    .recip_valid  (recip_valid),
    .recip_out_valid (out_valid),
    .recip_y1     (out_y1),
    .recip_half_e (out_e[4:1]),
    .recip_zero   (out_zero),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .product      (product[63:0]),
    .u            (u),
    .zero_diag    (zero_diag)
  );

  always #5 clk = ~clk;

  // vectors: R row by row, then U, then zero_diag
  typedef logic [15:0] words_t [N*N + N];

  words_t cases[$];
  int errors = 0;

  initial begin
    string path;
    int file;
    int status;
    words_t v;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    file = $fopen({path, "/triangles.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/triangles.txt", path);
    end
    forever begin
      for (int k = 0; k < N*N + N; k++) begin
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

  task automatic write_triangle(input words_t v);
    for (int row = 0; row < N; row++) begin
      for (int col = row; col < N; col++) begin
        @(negedge clk);
        wr_en = 2'b01;
        wr_row = 8'(row);
        wr_col = 8'(col);
        wr_data = {16'd0, v[row*N + col]};
      end
    end
    @(negedge clk);
    wr_en = 2'b00;
  endtask

  // done is a pulse of one cycle
  logic done_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && done && done_before) begin
      $display("ERROR: done high for two cycles");
      errors++;
    end
    done_before <= rst_n && done;
  end

  int cycles_max = 0;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    foreach (cases[c]) begin
      int cycles;
      int mismatches;
      write_triangle(cases[c]);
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
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end
      mismatches = 0;
      for (int i = 0; i < N - 1; i++) begin
        if (u[16*i +: 16] !== cases[c][N*N + i]) begin
          if (errors + mismatches < 10) begin
            $display("ERROR: case %0d U[%0d] = %0d, model %0d", c, i, $signed(u[16*i +: 16]),
                     $signed(cases[c][N*N + i]));
          end
          mismatches++;
        end
      end
      if (zero_diag !== cases[c][N*N + N - 1][0]) begin
        $display("ERROR: case %0d zero_diag %0b, model %0b", c, zero_diag, cases[c][N*N + N - 1][0]);
        mismatches++;
      end
      errors += mismatches;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches over %0d triangles", errors, cases.size());
    end
    $display("PASS: back_subst at T = %0d, %0d triangles match the model, at most %0d cycles",
             T, cases.size(), cycles_max);
    $finish;
  end

endmodule
