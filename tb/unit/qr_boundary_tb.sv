// Unit testbench for qr_boundary against the reference model's vectors

module qr_boundary_tb;

  localparam int LATENCY = 12;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic        [15:0] in_r = '0;
  logic signed [15:0] in_x = '0;
  logic               out_valid;
  logic signed [15:0] out_c;
  logic signed [15:0] out_s;
  logic        [15:0] out_rho;
  logic        [15:0] out_y1;
  logic         [4:0] out_e;
  logic               out_zero;

  qr_boundary dut (.*);

  always #5 clk = ~clk;

  // Vectors: r x c s rho y1 e zero
  typedef struct {
    logic [15:0] r;
    logic [15:0] x;
    logic [15:0] c;
    logic [15:0] s;
    logic [15:0] rho;
    logic [15:0] y1;
    logic [7:0]  e;
    logic [3:0]  zero;
  } vector_t;

  vector_t vectors[$];

  initial begin
    string path;
    int    file;
    vector_t v;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", v.r, v.x, v.c, v.s, v.rho, v.y1, v.e, v.zero) == 8) begin
      vectors.push_back(v);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("loaded %0d vectors", vectors.size());
  end

  // Issue and check
  // The issue rule of the QR schedule is kept: never a rotation 4 or 10
  // cycles after another. The issue probability changes every 2000 cycles so
  // the run sees back-to-back bursts as well as sparse traffic.
  int unsigned issued = 0;
  int unsigned checked = 0;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned density = 100;
  bit          collide = 1'b0;
  logic [LATENCY:0] valid_history = '0;
  vector_t pending[$];
  logic signed [15:0] last_c;
  logic signed [15:0] last_s;
  logic [15:0] last_rho;
  logic [15:0] last_y1;
  logic [4:0]  last_e;
  logic        last_zero;
  bit          outputs_seen = 1'b0;

  initial begin
    collide = $test$plusargs("collide");
  end

  task automatic compare(input vector_t v);
    if (out_c !== v.c || out_s !== v.s || out_rho !== v.rho || out_y1 !== v.y1
        || out_e !== v.e[4:0] || out_zero !== v.zero[0]) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH r=%0d x=%0d: c %0d/%0d s %0d/%0d rho %0d/%0d y1 %0d/%0d e %0d/%0d zero %0d/%0d",
                 v.r, $signed(v.x), out_c, $signed(v.c), out_s, $signed(v.s), out_rho, v.rho,
                 out_y1, v.y1, out_e, v.e, out_zero, v.zero[0]);
      end
    end
  endtask

  always @(posedge clk) begin
    bit allowed;
    bit issue;
    cycle++;
    if (cycle == 8) begin
      rst_n <= 1'b1;
    end

    valid_history = {valid_history[LATENCY-1:0], in_valid};

    // Latency and order
    if (rst_n) begin
      if (out_valid !== valid_history[LATENCY]) begin
        errors++;
        $display("ERROR cycle %0d: out_valid %0b, expected %0b", cycle, out_valid, valid_history[LATENCY]);
      end
      if (out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: out_valid with nothing issued", cycle);
        end else begin
          compare(pending.pop_front());
          checked++;
        end
      end else if (outputs_seen && (out_c !== last_c || out_s !== last_s || out_rho !== last_rho
                   || out_y1 !== last_y1 || out_e !== last_e || out_zero !== last_zero)) begin
        errors++;
        $display("ERROR cycle %0d: outputs changed without out_valid", cycle);
      end
      if (out_valid === 1'b1) begin
        outputs_seen = 1'b1;
      end
      last_c = out_c;
      last_s = out_s;
      last_rho = out_rho;
      last_y1 = out_y1;
      last_e = out_e;
      last_zero = out_zero;
    end

    // Next issue
    if (cycle % 2000 == 0) begin
      density = $urandom_range(4) == 0 ? 100 : $urandom_range(100, 3);
    end
    allowed = !valid_history[3] && !valid_history[9];
    if (collide) begin
      allowed = issued == 0 || valid_history[3];
    end
    issue = rst_n && cycle > 10 && issued < vectors.size() && allowed && $urandom_range(99) < density;
    in_valid <= issue;
    in_r <= issue ? vectors[issued].r : 16'($urandom);
    in_x <= issue ? vectors[issued].x : 16'($urandom);
    if (issue) begin
      pending.push_back(vectors[issued]);
      issued++;
    end

    if (issued == vectors.size() && pending.size() == 0 && !in_valid) begin
      $display("qr_boundary: %0d rotations checked, %0d cycles, %0d errors", checked, cycle, errors);
      if (errors != 0) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
