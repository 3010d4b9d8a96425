// Unit testbench for qr_rotator against the reference model's vectors

module qr_rotator_tb;

  parameter int T = 2;
  localparam int N = 4 * T + 4;
  localparam int LEVELS = N - 1;
  localparam int LEVEL_BITS = $clog2(N);

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  qr_mode = 1'b1;
  logic                  issue = 1'b0;
  logic [LEVEL_BITS-1:0] issue_level = '0;
  logic signed    [15:0] issue_x = '0;
  logic signed    [15:0] r_operand = '0;
  logic signed    [15:0] r_next;
  logic signed    [15:0] x_next;
  logic                  cs_valid = 1'b0;
  logic [LEVEL_BITS-1:0] cs_level = '0;
  logic signed    [15:0] cs_c = '0;
  logic signed    [15:0] cs_s = '0;
  logic           [63:0] share_a = '0;
  logic           [63:0] share_b = '0;
  logic          [127:0] product;

  qr_rotator #(.T(T)) dut (.*);

  always #5 clk = ~clk;

  typedef struct {
    logic [15:0] c;
    logic [15:0] s;
    logic [15:0] r;
    logic [15:0] x;
    logic [15:0] r_new;
    logic [15:0] x_new;
  } rotation_t;

  typedef struct {
    logic  [63:0] a;
    logic  [63:0] b;
    logic [127:0] p;
  } product_t;

  rotation_t rotations[$];
  product_t  products[$];
  int errors = 0;
  int checked = 0;

  initial begin
    string path;
    int file;
    rotation_t v;
    product_t w;
    logic [15:0] operand [8];
    logic [31:0] result [4];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    file = $fopen({path, "/rotations.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/rotations.txt", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h", v.c, v.s, v.r, v.x, v.r_new, v.x_new) == 6) begin
      rotations.push_back(v);
    end
    $fclose(file);
    file = $fopen({path, "/products.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/products.txt", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h",
                   operand[0], operand[1], operand[2], operand[3], operand[4], operand[5],
                   operand[6], operand[7], result[0], result[1], result[2], result[3]) == 12) begin
      for (int lane = 0; lane < 4; lane++) begin
        w.a[16*lane +: 16] = operand[2*lane];
        w.b[16*lane +: 16] = operand[2*lane + 1];
        w.p[32*lane +: 32] = result[lane];
      end
      products.push_back(w);
    end
    $fclose(file);
    if (rotations.size() == 0 || products.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // Rotations go in groups of one pair per level: the pairs are loaded,
  // then every rotation of the group issues back to back with a random level.
  int level_vector [LEVELS];

  task automatic run_group(input int first);
    int count;
    int order [$];
    count = (rotations.size() - first < LEVELS) ? rotations.size() - first : LEVELS;
    for (int level = 0; level < count; level++) begin
      @(negedge clk);
      cs_valid = 1'b1;
      cs_level = LEVEL_BITS'(level);
      cs_c = rotations[first + level].c;
      cs_s = rotations[first + level].s;
      level_vector[level] = first + level;
      order.push_back(level);
    end
    @(negedge clk);
    cs_valid = 1'b0;
    cs_c = 16'hxxxx;
    repeat (3) @(negedge clk);
    order.shuffle();

    // cycle k issues rotation k, gives R to rotation k - 1 and checks k - 2
    for (int k = 0; k < count + 2; k++) begin
      issue = 1'b0;
      issue_x = 16'hxxxx;
      r_operand = 16'hxxxx;
      if (k < count) begin
        issue = 1'b1;
        issue_level = LEVEL_BITS'(order[k]);
        issue_x = rotations[level_vector[order[k]]].x;
      end
      if (k >= 1 && k <= count) begin
        r_operand = rotations[level_vector[order[k-1]]].r;
      end
      if (k >= 2) begin
        rotation_t v = rotations[level_vector[order[k-2]]];
        if (r_next !== v.r_new || x_next !== v.x_new) begin
          if (errors < 10) begin
            $display("ERROR: c %0d s %0d R %0d x %0d gives R %0d x %0d, model R %0d x %0d",
                     $signed(v.c), $signed(v.s), $signed(v.r), $signed(v.x),
                     r_next, x_next, $signed(v.r_new), $signed(v.x_new));
          end
          errors++;
        end
        checked++;
      end
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    #1;
    for (int first = 0; first < rotations.size(); first += LEVELS) begin
      run_group(first);
    end

    // multiplier lanes
    qr_mode = 1'b0;
    for (int k = 0; k < products.size(); k++) begin
      @(negedge clk);
      share_a = products[k].a;
      share_b = products[k].b;
      @(negedge clk);
      share_a = 'x;
      if (product !== products[k].p) begin
        if (errors < 10) begin
          $display("ERROR: products %h, model %h", product, products[k].p);
        end
        errors++;
      end
      checked++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d vectors differ", errors, checked);
    end
    $display("PASS: qr_rotator, %0d rotations and %0d product sets match the model",
             rotations.size(), products.size());
    $finish;
  end

endmodule
